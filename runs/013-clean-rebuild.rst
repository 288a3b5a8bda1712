013: clean rebuild with the paired FIFO reset
==============================================

A fresh clone of commit 4ab5491 with ``build/`` a link to a new empty folder: ``make signoff
SIGNOFF_FLAGS=--record``, which renewed ``runs/signoff.csv``, then ``make handoff-views``, which
renewed the models in ``views/`` (the LEF is unchanged, since the outline, pins and grid are the
frozen ones), then ``make handoff-checks`` and ``make count-cells``. The rebuild took 35 minutes
on the frozen outline, floorplan and pin order, with the constraints' budgets unchanged.

.. code-block:: text

   FAIL  rebuilt      1 of 3 items passed
         fail views/totana_psx_fast.lib: 1 entries differ from build/handoff/totana_psx_fast.lib
         fail views/totana_psx_slow.lib: 1 entries differ from build/handoff/totana_psx_slow.lib
   PASS  crossings    8 of 8 items passed
   PASS  slack        42 of 42 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.041611 hold_slack_ns=0.009967 power_mw=83.352 synth_cells=48045
   SIGNOFF FAIL totana_psx (not signed off): 28 passed; failed: rebuilt

The only failure is the comparison of the committed models with the new layout's, which
``make handoff-views`` then renewed. Every project check passes, the four-state reset
simulation included:

.. code-block:: text

   gray_buses: 21 buses, limits 700 ps and 120 ps of spread, PASS
   clock_tree: limits 350 ps of insertion and 80 ps of skew per clock, PASS
   slvt_share: SLVT 1.1% of 55104 cells, start 52.5%, PASS
   scan shift: 16 passed, 0 failed
   xcheck:     RTL 9 passed, netlist 9 passed; 18 passed, 0 failed
   instances 50990 (macros 10, scan flops 13039, other flops 32)

Against the release 1.0 rebuild (run 011):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 011 (release 1.0)
     - Run 013
   * - Setup, worst, func SS (sign-off)
     - +67.0 ps
     - +41.6 ps
   * - Hold, worst, FF (sign-off)
     - +8.6 ps
     - +10.0 ps
   * - Reset pins to their synchronizers, slack under the 700 ps bound, SS
     - +687.6 ps
     - +460.9 ps
   * - Gray buses
     - 11 pass; worst 184.0 ps, spread 81.4 ps
     - 21 pass; worst 234.0 ps, spread 68.3 ps
   * - Clock insertion / skew at SS, core_clk
     - 263.1 / 15.3 ps
     - 274.1 / 15.7 ps
   * - Power at TT, workload
     - 83.1 mW
     - 83.4 mW
   * - IR drop VDD / VSS
     - 2.13% / 2.75%
     - 2.14% / 1.85%
   * - Instances after scan insertion
     - 50,495
     - 50,990
   * - SLVT share, utilization start / routed
     - 1.5%, 52.4% / 59.4%
     - 1.1%, 52.5% / 59.6%
   * - Coverage, lines / branches
     - 98.5% / 98.2%
     - 98.7% / 98.0%
   * - Mutants, all / control
     - 100% (30/30) / 80% (16/20)
     - 93.3% (28/30) / 85% (17/20)
   * - Scan shift, LVS opens
     - 16 of 16, 0 of 55,059 nets
     - 16 of 16, 0 of 56,051 nets
   * - Four-state reset simulation of the netlist
     - 11 passed, 7 failed
     - 18 passed, 0 failed
   * - Clock insertion / skew at SS, tx_clk and rx clocks
     - 135.8 / 17.2 ps; at most 117.1 / 3.7 ps
     - 125.8 / 9.4 ps; at most 112.2 / 4.2 ps
   * - Hand-off checks (each SDC alone, abstract, models against the block)
     - pass; models within 0.51 ps
     - pass; models within 0.85 ps

What the new crossing logic did to the layout. The 495 extra instances are the ten reset
synchronizers of the partner pins, the phase and clear logic and the cleared synchronizer stages.
Each FIFO synchronizer now has its clear gate in front of the first stage, which adds one gate to
every Gray bit; the worst bus delay is still a third of the 700 ps bound and the spread about half
of 120 ps. ``core_rst_n`` now also reaches the lane-side synchronizers at both ends of the strip,
which costs 227 ps of the reset pins' bound and leaves 460.9 ps; that group is the recovery check
of the synchronizers' asynchronous clears, and no removal check is reported, because the reset
inputs' hold is a false path (each clear is released through the synchronizer). Hold at FF
improved by 1.4 ps.

The worst setup path is the same as in release 1.0, ``m_axis_tready`` into the status unit's output
register, against its 400 ps input budget. It is 25 ps worse because synthesis now drives the
output register's 48 enables from one large inverter behind an AO32 instead of a buffer tree
(349.5 ps from the port to D against 324.0 ps); the status unit did not change, and the path still
has 41.6 ps of slack at SS.

.. image:: 013-routed.png
