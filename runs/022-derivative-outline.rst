022: release 1.4 on the derivative outline
==========================================

Release 1.3's gated netlist started at 47.4% of release 1.2's core, so release 1.4 lays the same
RTL out on a smaller 4:1 outline sized for 52% (plan, Floorplan). Two layouts decided it, both
from release 1.3's synthesis with the floorplan script unchanged. This record covers both and the
whole sign-off of the second, ``make signoff`` in the working tree of commit 950b222 with
release 1.3 rebuilt as the start from a copy of run 021's build folder.

First, both utilization checks were made two-sided again and run on release 1.3's layout (run
021's build), where each failed as it should:

.. code-block:: text

   FAIL  starting utilization 0.474, within a point of 0.52
   check_floorplan: 1 failures
   slvt_share: starting utilization 47.4%, more than 1 point from 52%
   slvt_share: SLVT 1.3% of 41557 cells, start 47.4%, FAIL

269 rows: the first try
-----------------------

The first outline had 269 rows (core 303.48 x 72.63 um, die 307.80 x 76.95 um, 52.0% start).
Global placement estimated +40 ps, global routing ended without overflow at 405,548 um of wire
with +25.6 ps of setup and +11.4 ps of hold, and the routed layout passed every project check.
The ``core_clk`` tree, however, had 338.4 ps of insertion at SS (release 1.3: 308.2 ps), only
11.6 ps inside the limit. Before balancing, the registers below one tap (x = 92.6 um) arrived
40 ps later on average than those of release 1.3's slowest tap, and every other tap was padded
to it.

The cause was a clock gate clone. The gates are split by place after global placement, when
some registers still lie over the body macros. Legalization then moved two registers of
``clockgate$_336_clone2`` into the pin channel between ``u_body_ram0`` and ``u_body_ram1`` and
the gate itself into the next channel east: three registers over 49.7 um, the gate 25.8 um
from them. The fix splits and centres the gates again on legal places, in the legal placement
stage, with the split code in a proc that both stages share (``flow/gate_clones.tcl``). That
made 11 more clones, and left no gate more than 10 um from its registers.

The fresh review of the Floorplan section (design review, Review of the release 1.4 floorplan)
found the 269-row width to be 6,412.5 M5 pitches (D4), which puts a second engine off the chip's
tracks when the engines are stepped at the block's width. The outline went to 270 rows.

270 rows: the layout that was signed off
----------------------------------------

Die 308.88 x 77.22 um, core 304.56 x 72.90 um, 51.6% start, with the gates split again after
legalization. Global routing ended without overflow (404,946 um), and detailed routing without
violations. The tree balanced all eight taps to 283.7 to 286.8 ps before routing, against 321 to
328 ps on the first try. Every check of the sign-off command passed but the two that a release
build renews:

.. code-block:: text

   PASS  frozen       2 of 2 items passed   (ports and pin order of release 1.3)
   PASS  slack        42 of 42 items passed
   PASS  clocks       40 of 40 items passed
   PASS  ir           2 of 2 items passed   (VDD 1.89%, VSS 1.69%)
   PASS  goals        6 of 6 items passed   (power_mw 47.323, die_area_um2 23,851.7)
   PASS  mutants      2 of 2 items passed   (27 of 30, 17 of 20)
   FAIL  rebuilt      (the LEF, models and spare list of release 1.3; renewed by make handoff-views)
   FAIL  record       15 of 18 items passed (core and die area, wire length of release 1.3)
   gray_buses: 21 buses, limits 700 ps and 120 ps of spread, PASS
   clock_tree: limits 350 ps of insertion and 80 ps of skew per clock, PASS
   slvt_share: SLVT 1.5% of 41503 cells, start 51.6%, PASS
   gate_enables: PASS   (setup +72.9 ps at SS, hold +60.9 ps at FF, 957 gates)
   scan shift: 16 passed, 0 failed
   xcheck:     18 passed, 0 failed
   check_handoff_sdc: 2 modes at 2 corners read alone, PASS
   check_abstract: totana_psx.lef, PASS

.. image:: 022-marked.png

Blue marks the 957 clock gates, red the 348 spare cells and orange their 28 tie cells (the
picture was drawn again from the same DEF once the legend counted the tie cells apart).

Shift hold
----------

Release 1.3's worst shift hold was +2.2 ps at FF, from ``scan_in[9]`` to
``u_body_mem.wdata0_q[59]``. Here the worst hold at FF is +8.7 ps in both modes, on the lane
input ``rx_lane1_data[0]`` into ``g_lane[1].u_rx_lane.rx_data_q[0]``, which keeps its functional
budget in shift mode. The worst path that only shift mode times is +10.3 ps, from
``u_rx_check.queue[41]`` to the SI pin of ``u_rx_check.queue[79]``: neighbours on a chain whose
clocks come through two different gates, the capture one 25.6 ps later. The layout's hold repair
times the scan inputs and every SI path in shift mode at both corners, after the tree and again
after global routing, with a margin of 12 ps, and with ``scan_en`` free so that the enable tree
is repaired too. The routed database's report (``build/route/reports/port_budgets.txt``, new in
this release) now lists the scan ports: their worst hold is +21.1 ps at FF on the router's
extraction, so no scan input is among the sign-off's 30 worst shift hold paths.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 021 (release 1.3)
     - Run 022 (release 1.4)
   * - Die
     - 321.84 x 80.46 um, 25,895 um2
     - 308.88 x 77.22 um, 23,852 um2
   * - Core
     - 317.52 x 76.14 um, 24,176 um2
     - 304.56 x 72.90 um, 22,202 um2
   * - Utilization, start / routed
     - 47.4% / 55.5%
     - 51.6% / 60.3%
   * - Wire length, sign-off / global route
     - 301,459 / 392,535 um
     - 313,123 / 404,946 um
   * - Global route overflow
     - 0
     - 0
   * - Setup, func SS / FF (sign-off)
     - +40.9 / +227.7 ps, TNS 0
     - +40.9 / +225.3 ps, TNS 0
   * - Hold, func SS / FF (sign-off)
     - +27.7 / +9.7 ps
     - +25.3 / +8.7 ps
   * - Hold, shift FF (sign-off)
     - +2.2 ps
     - +8.7 ps
   * - ``core_clk`` insertion / skew, SS and FF
     - 308.2 / 40.7, 178.2 / 29.8 ps
     - 301.1 / 47.4, 172.9 / 29.7 ps
   * - ``tx_clk`` insertion / skew, SS and FF
     - 158.3 / 21.8, 94.3 / 16.4 ps
     - 151.8 / 15.9, 89.5 / 15.2 ps
   * - Lane clocks, worst insertion / skew, SS and FF
     - 164.4 / 14.9, 93.7 / 9.5 ps
     - 144.2 / 15.3, 82.9 / 12.0 ps
   * - Worst Gray bus, delay / spread at SS
     - 243.9 ps / 76.4 ps
     - 243.3 ps / 75.7 ps
   * - Static IR drop, VDD / VSS
     - 1.67% / 1.45%
     - 1.89% / 1.69%
   * - Power (TT, workload)
     - 47.45 mW
     - 47.32 mW
   * - Clock tree with gates / register clock pins / register data / logic / SRAMs
     - 7.29 / 5.31 / 3.23 / 3.98 / 27.63 mW
     - 7.15 / 5.31 / 3.24 / 3.98 / 27.65 mW
   * - Cells placed / after scan insertion / clock gates
     - 41,557 / 35,992 / 949
     - 41,503 / 36,075 / 957
   * - Spare cells
     - 348 in 28 groups
     - 348 in 28 groups
   * - SLVT share
     - 1.3%
     - 1.5%

The static drop rose by 0.2 points, because the same current now reaches the core through one
M9 strap fewer on each net (28 for VDD, 29 for VSS). The worst setup slack is the same figure by
chance: it now lies on ``u_ingress.rx_good_q[3]`` to ``u_ingress.rx_good_q[31]``, the carry of a
32-bit counter, while release 1.3's worst path, ``m_axis_tready`` into the status unit's credit
count, has +46.7 ps.
The SRAM figures (power, drop) rest on typical-only views and are estimates.

What was not run here: ``make unit``, ``make model`` and ``make ci`` (the RTL is release 1.3's).
The record and rebuilt checks are renewed by the clean rebuild (run 023).
