016: release 1.2 rebuild
========================

A fresh clone of the release commit f822f23, with ``build/`` a link to a new empty folder:
``make signoff SIGNOFF_FLAGS=--release``, which rebuilt release 1.1 from its commit, applied the
ECO, built the hand-off views and ran the sign-off command with the release bars, so that the
record check compares this run with ``runs/signoff.csv`` of run 015; then
``make handoff handoff-checks``. The rebuild took 35 minutes, and the hand-off checks 7
more. ``make ci`` ran on another fresh clone of f822f23 with an empty ``HOME`` at the same time
and passed 7 of 7 in 17 minutes.

.. code-block:: text

   start: build/start/src/build/route/final.def is release 1.1's
   PASS  rebuilt      3 of 3 items passed
   PASS  frozen       7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  slack        42 of 42 items passed
   PASS  bench        20 of 20 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       18 of 18 items passed
   figures: setup_slack_ns=0.039566 hold_slack_ns=0.009977 power_mw=83.553 die_area_um2=25895
   SIGNOFF PASS totana_psx: 31 passed; not applicable: antenna, levels, faults

The routed DEF and the final netlist are byte for byte those of run 015, and every figure of the
sign-off command and of the project's checks equals run 015's (its record holds the table against
run 014, and the README's table holds them all).

.. code-block:: text

   gray_buses: 21 buses, limits 700 ps and 120 ps of spread, PASS
   clock_tree: limits 350 ps of insertion and 80 ps of skew per clock, PASS
   slvt_share: SLVT 1.0% of 55306 cells, start 52.4%, PASS
   scan shift: 16 passed, 0 failed
   xcheck:     RTL 9 passed, netlist 9 passed; 18 passed, 0 failed
   check_handoff_sdc: 2 modes at 2 corners read alone, PASS
   check_abstract: 516 pins on 4 edges, 8 layers obstructed, 59 supply straps on M9, PASS
   check_models: models within 0.96 ps of the block at SS and FF, PASS

Outside the sign-off command, on the model and benches that this commit holds: ``make model``
passed every configuration with the bound of 70 edges (69 proved) and failed the three recorded
runs as recorded (25 minutes; ``model/`` has not changed since commit 8761948), and ``make unit``
passed 304 of 304 runs (``rtl/`` and ``tests/`` have not changed since commit 373e711, where it
ran).

.. image:: 015-eco-marked.png
