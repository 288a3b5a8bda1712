033: release 1.6 rebuilt and signed off with the release bars
=============================================================

A fresh clone of commit ae41d01, release 1.6, beside the lock, with ``build/`` a link to a new,
empty folder and an empty ``HOME``: ``make signoff SIGNOFF_FLAGS=--release``, then
``make handoff handoff-checks``. Release 1.4 was rebuilt from its own commit as the frozen start
and hashed as ``flow/start.sha256`` says. The routed DEF hashes as run 032's second layout
(c2bc5c4dc09c), and every figure that run 032 recorded was measured again within its tolerance
(the record check, 18 of 18).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  design       14 of 14 items passed, 122 s
   PASS  frozen       4 of 4 items passed, 294 s
   PASS  equiv        6 of 6 items passed, 298 s
   PASS  slack        42 of 42 items passed, 515 s
   PASS  bench        20 of 20 items passed, 1142 s
   PASS  rtl          7 of 7 items passed, 1314 s
   PASS  coverage     3 of 3 items passed, 1496 s
   PASS  drc          3 of 3 items passed, 1564 s
   PASS  gatesim      24 of 24 items passed, 1627 s
   PASS  power        8 of 8 items passed, 1755 s
   PASS  mutants      2 of 2 items passed, 1759 s
   PASS  clocks       40 of 40 items passed, 1854 s
   PASS  ir           2 of 2 items passed, 1864 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS totana_psx: 31 passed; not applicable: antenna, levels, faults

At the release bars only the design's own bench counts: lines 98.3%, branches 97.7%, mutants 27 of
30 (90%) and 18 of 20 in control logic (90%). The survivors are release 1.4's four (16, 18, 90 and
91) and 17, bit 5 of the core's copy of ``TX_UNDERFLOW`` stuck at 0, which the extra run
``underflow_resets`` catches (verification document, Mutants and open weaknesses). Setup +66.0 ps
at SS (``s_axis_tdata[120]`` into ``u_ingress.head_config_q``), hold +9.0 ps at FF, 52.36 mW,
IR drop 2.02% on VDD, training response 24.494 ns, beats 5 and 5.001 per nine cycles, all at the
fast grade.

The project's checks on the same build all pass: Gray buses (21, worst 243.8 ps), clock trees
(``core_clk`` 254.1 ps of insertion and 34.0 ps of skew at SS), SLVT 2.8% of 44,815 cells with a
start of 52.7% and 62.7% routed, gate enables (980 gates, +122.9 ps at SS and +66.6 ps at FF), the
scan shift of all 16 chains (16 passed, 0 failed), and the four-state reset check on the RTL and
the routed netlist (18 passed, 0 failed). The standard grade's partial run on the same layout:

.. code-block:: text

   PASS  design       14 of 14 items passed, 28 s
   PASS  slack        42 of 42 items passed, 307 s
   PASS  bench        20 of 20 items passed, 479 s
   PASS  sdc          27 of 27 items passed, 1105 s
   figures: bench_tx_beats_per_9_cycles=5 bench_rx_beats_per_9_cycles=5.001 bench_train_response_ns=25.981
            period_ns=0.88889 setup_slack_ns=0.1549 hold_slack_ns=0.009021 ...
   SIGNOFF PARTIAL totana_psx (not signed off): 10 passed; not run: lock, coverage, mutants, ...

and its Gray bus, clock tree and gate enable checks at the standard constraints pass. ``make
signoff`` ended with exit 0.

``make handoff handoff-checks`` then passed. Each of the four hand-off constraint files, both modes
of both grades, reads alone at both corners, the abstract has 516 pins on four edges, M1 to M8
blocked and 57 supply straps on M9, the LEF of release 1.4, and the models agree with the block's
own timing within 0.84 ps at every port group, at SS and FF, against a tolerance of 2 ps:

.. code-block:: text

   corner group           mode  ports figures    setup     hold  c2o max  c2o min  result
   slow   host inputs     func    147     588    +0.19    -0.08        -        -  ok
   slow   transmit lane 0 func     32     128        -        -    +0.84    -0.22  ok
   slow   scan            shift    32     128    +0.22    -0.21    +0.48    -0.30  ok
   check_models: totana_psx_slow.lib, totana_psx_fast.lib against build/route, PASS

The seed regression of the testbench on release 1.6's RTL, outside the sign-off: seeds 1 to 8, both
grades, both simulators, 416 of 416 runs passed (``make seeds``). ``make ci`` on a fresh clone of
ae41d01 with an empty ``HOME`` passed 10 of 10 in 47 minutes, with this sign-off running beside it,
and on a fresh clone of bffcb2c, with the unit entry ``ingress_room_echo``, 10 of 10 in 42 minutes.
The seeds 9 to 24 were not run on release 1.6.
