011: release 1.0 rebuild
========================

A fresh clone of the release commit 6017b44, with ``build/`` a link to a new empty folder:
``make signoff SIGNOFF_FLAGS=--release``, which builds the hand-off views ahead of the sign-off
command and runs it with the release bars and without ``--record``, so that the record check
compares this run with ``runs/signoff.csv`` of run 010; then ``make handoff handoff-checks``.
The whole rebuild took 28 minutes, and the hand-off checks 4 more.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       18 of 18 items passed
   figures: setup_slack_ns=0.067021 hold_slack_ns=0.008639 power_mw=83.073 die_area_um2=25895
   SIGNOFF PASS totana_psx: 30 passed; not applicable: frozen, antenna, levels, faults

The routed DEF is byte for byte that of run 010, and every figure of the sign-off command and of
the project's checks equals run 010's (the README's table holds them). The GDS differs only in
the date in its header.

.. code-block:: text

   gray_buses: 11 buses, limits 700 ps and 120 ps of spread, PASS
   clock_tree: limits 350 ps of insertion and 80 ps of skew per clock, PASS
   slvt_share: SLVT 1.5% of 54112 cells, start 52.4%, PASS
   scan shift: 16 passed, 0 failed
   xcheck:     netlist 11 passed, 7 failed (m_axis_tvalid, m_axis_tdata, tx_lane0..3_data
               unknown; first ALIGN beat never seen)
   check_handoff_sdc: 2 modes at 2 corners read alone, PASS
   check_abstract: 516 pins on 4 edges, 8 layers obstructed, 59 supply straps on M9, PASS
   check_models: models within 0.51 ps of the block at SS and FF, PASS

The sign-off command passes with the release bars, but the block is not signed off: the
project's four-state reset simulation of the netlist still fails, as ``signoff/pending`` and the
design review (F6) record. The release goes out from this routed database.

.. image:: 011-routed.png
