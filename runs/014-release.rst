014: release 1.1 rebuild
========================

A fresh clone of the release commit 7962f22, with ``build/`` a link to a new empty folder:
``make signoff SIGNOFF_FLAGS=--release``, which builds the hand-off views ahead of the sign-off
command and runs it with the release bars and without ``--record``, so that the record check
compares this run with ``runs/signoff.csv`` of run 013; then ``make handoff handoff-checks``. The
rebuild took 44 minutes, and the hand-off checks 8 more.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed
   PASS  crossings    8 of 8 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       18 of 18 items passed
   figures: setup_slack_ns=0.041611 hold_slack_ns=0.009967 power_mw=83.352 die_area_um2=25895
   SIGNOFF PASS totana_psx: 30 passed; not applicable: frozen, antenna, levels, faults

The routed DEF and the final netlist are byte for byte those of run 013, and every figure of the
sign-off command and of the project's checks equals run 013's (the README's table holds them).

.. code-block:: text

   gray_buses: 21 buses, limits 700 ps and 120 ps of spread, PASS
   clock_tree: limits 350 ps of insertion and 80 ps of skew per clock, PASS
   slvt_share: SLVT 1.1% of 55104 cells, start 52.5%, PASS
   scan shift: 16 passed, 0 failed
   xcheck:     RTL 9 passed, netlist 9 passed; 18 passed, 0 failed
   check_handoff_sdc: 2 modes at 2 corners read alone, PASS
   check_abstract: 516 pins on 4 edges, 8 layers obstructed, 59 supply straps on M9, PASS
   check_models: models within 0.85 ps of the block at SS and FF, PASS

Against the release 1.0 rebuild (run 011), the figures move as run 013's record gives: setup
+67.0 to +41.6 ps on the same host input path, hold +8.6 to +10.0 ps, 21 Gray buses where there
were 11 (worst 234.0 ps against 184.0 ps), 50,990 instances against 50,495, 83.4 mW against
83.1 mW, and the four-state reset simulation of the netlist from 11 passed and 7 failed to 18
passed. Every check of the sign-off command and every project check passes, and
``signoff/pending`` is empty, so the block is signed off. The release goes out from this routed
database.

.. image:: 014-routed.png
