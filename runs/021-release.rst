021: release 1.3 rebuild
========================

A fresh clone of the release commit 3303999 with an empty ``build/``:
``make signoff SIGNOFF_FLAGS=--release``, then ``make handoff handoff-checks``. The make rebuilt
release 1.2 from its commit as the start (its routed DEF hashed as run 016's), laid out release
1.3 from synthesis and signed it off with the release bars. The sign-off took 37 minutes and the
hand-off checks 6.

.. code-block:: text

   start: build/start/src/build/route/final.def is release 1.2's
   PASS  frozen       4 of 4 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS totana_psx: 31 passed; not applicable: antenna, levels, faults
   gray_buses: 21 buses, limits 700 ps and 120 ps of spread, PASS
   clock_tree: limits 350 ps of insertion and 80 ps of skew per clock, PASS
   slvt_share: SLVT 1.3% of 41557 cells, start 47.4%, PASS
   gate_enables: PASS   (setup +34.6 ps at SS, hold +66.7 ps at FF, 949 gates)
   scan shift: 16 passed, 0 failed
   xcheck:     18 passed, 0 failed
   check_handoff_sdc: 2 modes at 2 corners read alone, PASS
   check_abstract: totana_psx.lef, PASS
   check_models: totana_psx_slow.lib, totana_psx_fast.lib against build/route, PASS (within 1.00 ps)

The routed DEF and the final netlist are byte for byte those of runs 019 and 020, and every
figure of the sign-off equals run 020's (power_mw 47.445, setup +40.9 ps, hold +2.2 ps; the record
check holds 18 figures to ``runs/signoff.csv``). The rebuilt check finds the committed LEF, both
models and the list of spare cells equal to the ones built here. ``make ci`` on a fresh clone of
the same commit with an empty ``HOME`` passed 7 of 7 in 13.5 minutes, and ``make model`` passed
every configuration and failed each recorded must-fail run as recorded, in 24 minutes.

What was not run on this build: ``make unit`` (it ran in ``make ci``, two seeds, and in full, 304
of 304, on the same RTL in the working tree).
