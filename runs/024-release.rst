024: release 1.4 rebuild
========================

A fresh clone of the release commit c5390b2, beside the project's folder so that the lock check
compares its copies, with an empty ``build/``: ``make signoff SIGNOFF_FLAGS=--release``, then
``make handoff handoff-checks``. The make routed release 1.3 from its commit as the start (its
routed DEF hashed as runs 020 and 021), laid out release 1.4 from synthesis and signed it off
with the release bars. The sign-off took 32 minutes and the hand-off and its checks 6.

.. code-block:: text

   start: build/start/src/build/route/final.def is release 1.3's
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  frozen       2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS totana_psx: 31 passed; not applicable: antenna, levels, faults
   gray_buses: 21 buses, limits 700 ps and 120 ps of spread, PASS
   clock_tree: limits 350 ps of insertion and 80 ps of skew per clock, PASS
   slvt_share: SLVT 1.5% of 41503 cells, start 51.6%, PASS
   gate_enables: PASS   (setup +72.9 ps at SS, hold +60.9 ps at FF, 957 gates)
   scan shift: 16 passed, 0 failed
   xcheck:     18 passed, 0 failed
   check_handoff_sdc: 2 modes at 2 corners read alone, PASS
   check_abstract: totana_psx.lef, PASS
   check_models: totana_psx_slow.lib, totana_psx_fast.lib against build/route, PASS (within 1.02 ps)

The routed DEF and the final netlist are byte for byte those of runs 022 and 023, and every
figure of the sign-off equals run 023's (die 23,851.7 um2, power_mw 47.323, setup +40.9 ps, hold
+8.7 ps; the record check holds 18 figures to ``runs/signoff.csv``). The goals hold the power to
at most 62.7 mW and the die to the derivative's 23,851.8 um2. The rebuilt check finds the
committed LEF, both models and the list of spare cells equal to the ones built here. ``make ci``
on a fresh clone of the same commit with an empty ``HOME`` passed 7 of 7 in 13.1 minutes.

What was not run on this build: ``make unit`` in full and ``make model`` (the RTL and the models
are release 1.3's; ``make ci`` ran the unit benches at two seeds).
