030: release 1.5 rebuilt and signed off with the release bars
=============================================================

A fresh clone of commit 25ade70, release 1.5, beside the lock, with ``build/`` a link to a new,
empty folder and an empty ``HOME``: ``make signoff SIGNOFF_FLAGS=--release``, then
``make handoff handoff-checks``. Release 1.4 was rebuilt from its own commit as the frozen start
and hashed as ``flow/start.sha256`` says (d1d9b067). The grade's routed DEF hashes as runs 028 and
029 (898153237b81), and every figure recorded by run 029 was measured again within its tolerance
(the record check, 18 of 18).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  design       14 of 14 items passed, 156 s
   PASS  frozen       4 of 4 items passed, 222 s
   PASS  equiv        6 of 6 items passed, 224 s
   PASS  slack        42 of 42 items passed, 320 s
   PASS  lvs          7 of 7 items passed, 362 s
   PASS  coverage     3 of 3 items passed, 727 s
   PASS  bench        20 of 20 items passed, 770 s
   PASS  gatesim      24 of 24 items passed, 862 s
   PASS  drc          3 of 3 items passed, 870 s
   PASS  power        8 of 8 items passed, 951 s
   PASS  mutants      2 of 2 items passed, 959 s
   PASS  ir           2 of 2 items passed, 1039 s
   PASS  clocks       40 of 40 items passed, 1274 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS totana_psx: 31 passed; not applicable: antenna, levels, faults

At the release bars only the design's own bench counts: lines 98.4%, branches 98.0%, mutants 26 of
30 (86.7%) and 16 of 20 in control logic (80%). Setup +73.2 ps at SS, hold +8.1 ps at FF, 51.68 mW,
IR drop 2.85% on VSS, training response 24.494 ns, all at the fast grade.

The project's checks on the same build all pass: Gray buses (21), clock trees, SLVT 1.6% of 44,512
cells with a start of 52.7%, gate enables (874), the scan shift of all 16 chains (16 passed, 0
failed), and the four-state reset check on the RTL and the routed netlist (18 passed, 0 failed).
The standard grade's partial run on the same layout gives what run 029 gave:

.. code-block:: text

   PASS  design       14 of 14 items passed, 31 s
   PASS  bench        20 of 20 items passed
   PASS  sdc          27 of 27 items passed, 991 s
   figures: bench_tx_beats_per_9_cycles=5 bench_rx_beats_per_9_cycles=5.001 bench_train_response_ns=25.981
            period_ns=0.88889 setup_slack_ns=0.16213 hold_slack_ns=0.008137 ...
   SIGNOFF PARTIAL totana_psx (not signed off): 10 passed; not run: lock, coverage, mutants, ...

and its Gray bus, clock tree and gate enable checks at the standard constraints pass. ``make
signoff`` ended with exit 0.

``make handoff handoff-checks`` then passed. Each of the four hand-off constraint files, both modes
of both grades, reads alone at both corners with no warning, and the two grades' files differ only
in their periods and crossing bounds. The abstract has 516 pins on four edges, M1 to M8 blocked and
57 supply straps on M9, the LEF of release 1.4. The models agree with the block's own timing within
0.84 ps at every port group, at SS and FF, against a tolerance of 2 ps:

.. code-block:: text

   corner group           mode  ports figures    setup     hold  c2o max  c2o min  result
   slow   host inputs     func    147     588    +0.14    -0.08        -        -  ok
   slow   host outputs    func     67     264        -        -    +0.83    -0.27  ok
   slow   scan            shift    32     128    -0.08    +0.17    +0.84    -0.23  ok
   fast   host inputs     func    147     588    +0.42    -0.12        -        -  ok
   check_models: totana_psx_slow.lib, totana_psx_fast.lib against build/route, PASS

Each hand-off SDC counts its budgets from a register chosen again on the new layout: for
``core_clk`` it is ``u_trainer.queue_data_q[2][66]``, for ``tx_clk`` ``u_tx_fifo_mem.raddr_q[4]``,
and for each recovered clock a word of its elastic buffer, at both grades.
