010: clean rebuild from a fresh clone
=====================================

A fresh clone of commit 8dd4ebe, with ``build/`` a link to a new empty folder, and
``make signoff SIGNOFF_FLAGS=--record``: synthesis, the whole layout, the sign-off command, the
project's checks, the scan shift and the four-state reset simulation, 20.5 minutes in all (the
sign-off command took 16.5 of them). The scan enable tree is now repaired like any other net, and
every check of the sign-off command passed but one:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           drop/VDD 2.1303 %, drop/VSS 2.7483 % (at most 3)
   PASS  mutants      all 100 % (30 of 30), control 80 % (16 of 20)
   PASS  bench 19 of 19, coverage 98.5% lines and 98.2% branches
   PASS  gatesim, rtl, equiv, structure, crossings, drc, lvs, routing, grid, power, clocks, sdc, goals
   FAIL  rebuilt      1 of 3 items passed
         fail views/totana_psx_fast.lib: 1 entries differ from build/handoff/totana_psx_fast.lib
   figures: setup_slack_ns=0.067021 hold_slack_ns=0.008639 power_mw=83.073 die_area_um2=25895
   SIGNOFF FAIL totana_psx (not signed off): 28 passed; failed: rebuilt

The committed timing models were those of the layout before the scan enable fix, so the
rebuilt check failed as it should. The models of this rebuild are committed with this record,
and the release rebuild holds them to its own. ``runs/signoff.csv`` was written by this run.

The project's checks on the same layout:

.. code-block:: text

   gray_buses: 11 buses, PASS; worst 184.0 ps (elastic buffer 2 write pointer, SS),
               worst spread 81.4 ps (transmit FIFO write pointer, SS)
   clock_tree: PASS; core_clk 263.1 ps insertion, 15.3 ps skew at SS, 153.4 ps and 12.5 ps at FF;
               tx_clk 135.8 and 17.2 ps at SS; rx clocks at most 117.1 ps and 3.7 ps
   slvt_share: SLVT 1.5% of 54,112 cells, start 52.4%, final 59.4%, PASS
   scan shift: 16 passed, 0 failed
   xcheck:     RTL 9 of 9; netlist 11 passed, 7 failed (m_axis_tvalid, m_axis_tdata and the
               four lanes stay unknown, no ALIGN beat)
   handoff-checks: constraints of both modes read alone at both corners; abstract pins,
               obstructions and straps; models within 2 ps of the block (see below)

The four-state simulation of the netlist is the one miss, as in runs 007 and 008. Five forms of
a power-up clear of the FIFO handshakes were modelled and each fails (design review F6), so it
stays in ``signoff/pending`` and the block is not signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 010
   * - Die, starting utilization
     - 316.008 x 82.08 um, 52.0%
     - 321.84 x 80.46 um (4:1), 52.4%
   * - Worst setup (func, SS), worst hold (FF)
     - +51.6 ps, +11.6 ps
     - +67.0 ps, +8.6 ps
   * - IR drop (worst rail)
     - 2.83%
     - 2.75%
   * - Power at TT
     - 83.3 mW
     - 83.1 mW
   * - core_clk insertion and skew, SS
     - 276.2 ps, 16.2 ps
     - 263.1 ps, 15.3 ps
   * - Gray buses, worst delay and spread
     - 189.5 ps, 60.4 ps
     - 184.0 ps, 81.4 ps
   * - SLVT share, cells
     - 2.3% of 53,511
     - 1.5% of 54,112
   * - Instances after scan insertion
     - 49,639
     - 50,495
   * - Mutants, all and control
     - 96.7%, 80.0%
     - 100%, 80.0%

.. image:: 010-routed.png
