035: release 1.7 rebuilt and signed off with the release bars
=============================================================

A fresh clone of commit 752e381, release 1.7, beside the lock, with ``build/`` a link to a new,
empty folder and an empty ``HOME``: ``make signoff SIGNOFF_FLAGS=--release``, then
``make handoff handoff-checks``. Release 1.6 was rebuilt from its own commit as the start of the
metal-only change and hashed as ``flow/start.sha256`` says, and the change (``4_eco``, 78 s) wrote
the routed DEF of run 034 to the byte (7c4544187058). Every figure that run 034 recorded was
measured again within its tolerance (the record check, 18 of 18).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  design       14 of 14 items passed, 142 s
   PASS  frozen       5 of 5 items passed, 300 s
   PASS  slack        42 of 42 items passed, 417 s
   PASS  lvs          7 of 7 items passed, 447 s
   PASS  equiv        6 of 6 items passed, 568 s
   PASS  routing      5 of 5 items passed, 1223 s
   PASS  bench        20 of 20 items passed, 1361 s
   PASS  coverage     3 of 3 items passed, 1467 s
   PASS  drc          3 of 3 items passed, 1485 s
   PASS  mutants      2 of 2 items passed, 1665 s
   PASS  rtl          7 of 7 items passed, 1710 s
   PASS  power        8 of 8 items passed, 1713 s
   PASS  gatesim      24 of 24 items passed, 1743 s
   PASS  ir           2 of 2 items passed, 1836 s
   PASS  clocks       40 of 40 items passed, 1964 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS totana_psx: 31 passed; not applicable: antenna, levels, faults

At the release bars only the design's own bench counts: lines 98.3%, branches 97.7%, mutants 27 of
30 (90%) and 18 of 20 in control logic (90%). The survivors are release 1.4's four (16, 18, 90 and
91) and 17, bit 5 of the core's copy of ``TX_UNDERFLOW`` stuck at 0, which the extra run
``underflow_resets`` catches (verification document, Mutants and open weaknesses). Setup +66.5 ps
at SS (``s_axis_tdata[120]`` into ``u_ingress.head_config_q``), hold +9.0 ps at FF, 52.36 mW,
IR drop 2.02% on VDD, training response 24.494 ns, beats 5 and 5.001 per nine cycles, all at the
fast grade. The frozen check found 0 changes of base layers, ports, pins, pin order and outline
against release 1.6's routed DEF.

The project's checks on the same build all pass: Gray buses (21, worst 243.8 ps), clock trees
(``core_clk`` 254.1 ps of insertion and 34.0 ps of skew at SS), SLVT 2.8% of 44,815 cells with a
start of 52.7% and 62.7% routed, gate enables (980 gates, +122.9 ps at SS and +66.6 ps at FF), the
scan shift of all 16 chains on release 1.6's chain list (16 passed, 0 failed), and the four-state
reset check on the RTL and the routed netlist (18 passed, 0 failed). The standard grade's partial
run on the same layout passed its design, slack, bench and sdc checks (setup +155.4 ps at SS,
hold +9.0 ps at FF, training response 25.981 ns), and its Gray bus, clock tree and gate enable
checks pass at the standard constraints. ``make signoff`` ended with exit 0 after 94 minutes.

``make handoff handoff-checks`` then passed. Each of the four hand-off constraint files, both modes
of both grades, reads alone at both corners, the abstract has 516 pins on four edges, M1 to M8
obstructed and 57 supply straps on M9, and equals the committed LEF, which is release 1.6's. The
models agree with the block's own timing within 0.85 ps at every port group (tolerance 2 ps).

The GDS was compared with release 1.6's, rebuilt in the same clone, layer by layer
(``scripts/gds_layers``, the XOR of each layer with the top cell flattened):

.. code-block:: text

   fin                   1076300       1076300        0.0000  same
   Gate                  1091657       1091657        0.0000  same
   Active                 296955        296955        0.0000  same
   V0                    3185483       3185483        0.0000  same
   M1                    1210644       1210655        0.0000  same
   M2                     652581        652643        0.7459  changed (allowed)
   V1                    1999215       1999226        0.0405  changed (allowed)
   M6                      21875         21932        9.7670  changed (allowed)
   M8                        623           623        0.0000  same
   M9                        456           456        0.0000  same
   gds_layers: 12 of 43 layers differ: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
   gds_layers: PASS

The front-end layers, V0 and M1 are release 1.6's, and so are M8 and M9 with the supply straps.
The change lies in V1 to M7, the layers of the signal routing; M1 has eleven more shapes on top
of existing ones, with no change of area. The comparison ran by hand after the release build, with
``--may-change`` naming those twelve layers; it is not part of ``make signoff``. A first
comparison that left V1 out of the list failed ("a layer outside the allowed list differs").

``make ci`` on another fresh clone of 752e381 with an empty ``HOME`` (``.ci/run``), run beside the
release build on seven of the fifteen CPUs, passed 10 of 10 in 56 minutes:

.. code-block:: text

   pass  signoff_bench (1674 s)
   pass  bench_grade (19 s)
   pass  bench_standard (18 s)
   pass  seeds (293 s)
   pass  unit (958 s)
   pass  flow (79 s)
   pass  early (310 s)
   ci: 10 passed, 0 failed

The unit benches there gave 180 passed, 0 failed and the listed miss ``tx_stop_full``, and the seed
slice 104 of 104.
