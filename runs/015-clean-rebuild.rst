015: release 1.2 clean rebuild, the ECO on release 1.1's routed block
=====================================================================

A fresh clone of commit 9268f3c, with ``build/`` a link to a new empty folder:
``make signoff SIGNOFF_FLAGS=--record``, then ``make handoff-views``. The make first rebuilt
release 1.1 from its own commit (7962f22) in ``build/start/src``, and its routed DEF matched run
014's byte for byte (``flow/start.sha256``). It then synthesized the release 1.2 RTL, wrote the
patch, ran the ECO stage on release 1.1's routed database, and signed off. The whole run took 33
minutes on eight threads; the start took 6 of them and the ECO stage about one.

What the change is. Rule 5 of the FIFO restart (a side waits one cycle after each change of its
phase) adds a settled flop to each of the ten FIFO sides and gates every step, run and restart.
The transmit lanes get one hold flop and a select after their output registers. The underflow
count clears at read phase 0, and the core takes it only while its side of the FIFO runs
(eight flops renamed into ``u_ingress.u_underflow_sync``). Synthesis of the new RTL maps about
half of all endpoint cones differently, so the patch matches cones by function: 1,591 endpoints
changed, most of them in the elastic buffers, whose writes and reads wait on the settled flops.

.. code-block:: text

   ECO against build/start/src/build/route/final.def
   cells added                        2474
   cells removed                      2272
   cells resized                         0
   cells moved                           0
   nets rerouted                      2463
   From the ECO stage: repair cells 213, route violations 0

   PASS  frozen       7 of 7 items passed
   figures: cells_added=2474 cells_removed=2272 cells_resized=0 cells_moved=0 nets_rerouted=7209
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  crossings    8 of 8 items passed
   PASS  bench        20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  rebuilt      1 of 3 items passed   (the models, renewed by make handoff-views)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.039566 hold_slack_ns=0.009977 power_mw=83.553 wire_length_um=3.8823e+05
   gray_buses: 21 buses, limits 700 ps and 120 ps of spread, PASS
   clock_tree: limits 350 ps of insertion and 80 ps of skew per clock, PASS
   slvt_share: SLVT 1.0% of 55306 cells, start 52.4%, PASS
   scan shift: 16 passed, 0 failed
   xcheck:     18 passed, 0 failed

The frozen check keeps the start's ports, pins, pin order, outline, placement and clock tree,
with the 2,291 names of ``signoff/frozen.toml`` as the exceptions (8 registers removed or
renamed, 19 new flops on the clock trees, 2,264 gates and repair buffers of the replaced cones). No start cell moved or changed size. Its nets_rerouted (7,209) counts every net whose
wiring differs, the added and removed ones included; 2,463 start nets were rerouted, 129 of them
with the same pins because the router moved them aside.

.. image:: 015-eco-marked.png

The red marks are the 2,474 added cells. They gather where the changed control sits: the four
elastic buffers along the south edge, the transmit FIFO's read side and lanes between the two
FIFO macros, the distributor, and the status registers in the middle.

First ECO and the Gray buses. The first ECO of the same RTL (not recorded as a run) slowed and
spread the Gray buses: worst 268.6 ps and 99.3 ps of spread against run 014's 234.0 ps and 68.3
ps. Three causes were read from the paths. New logic of the launching clock hung on the crossing
nets (a reader phase's net went from one load to seven and from 54 to 7,083 units of wire), the
new clear gates in front of the first stages were placed midway between the two clocks, and a new
cone took as its input an equal net three inverters down the start's buffer chain. The ECO stage
now hangs such logic behind a buffer beside the net's driver, places a new gate in front of a
first stage beside it, and cuts new cones at the equal net nearest their registers. The buses
then read a worst of 197.1 ps (elastic buffer 1 write pointer) and 68.9 ps of spread (transmit
FIFO write pointer), and every phase bus is faster than in run 014. The transmit FIFO write
pointer's spread grew from 57.8 to 68.9 ps because each bit lost an inverter in front of its new
clear gate, and the fast bits gained most; its worst bit went from 138.6 to 136.6 ps.

Against run 014 (release 1.1). Paths through the new logic change as expected: the transmit lanes
now pass the hold select (setup +713.5 to +405.1 ps at SS), the elastic buffers' word crossing
under its 700 ps bound went from 325.1 to 229.1 ps of slack, and the return lanes' own clocks
from at least +761.0 to at least +682.3 ps. The worst setup path is the same host input path as in
run 014, with the same cells and delays; its slack fell from +41.6 to +39.6 ps because the input
budget counts from the mean clock arrival at the core_clk registers. The 19 new flops on the
leaves raised that mean by 0.3 ps, the register nearest the mean, which the sign-off takes as
the reference, moved to one whose late arrival is 2.4 ps later, and the capture clock of the path
came 0.3 ps later. Hold at FF is +10.0 ps as before (9.977 against 9.967). The reset pins'
recovery bound lost 0.7 ps (460.9 to 460.2 ps): the path and its buffers are those of run 014,
and the buffers of ``core_rst_n`` see up to 0.3 fF more from new wires beside them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 014 (release 1.1)
     - Run 015
   * - Setup, worst, func SS (sign-off)
     - +41.6 ps
     - +39.6 ps (same path, reference clock, above)
   * - Hold, worst, FF (sign-off)
     - +10.0 ps
     - +10.0 ps
   * - Reset pins to their synchronizers, slack under the 700 ps bound, SS
     - +460.9 ps
     - +460.2 ps
   * - Gray buses, worst delay / spread
     - 234.0 / 68.3 ps
     - 197.1 / 68.9 ps
   * - Elastic buffer words under the 700 ps bound, slack SS
     - +325.1 ps
     - +229.1 ps
   * - Transmit lanes, setup / hold at SS
     - +713.5 / +102.1 ps
     - +405.1 / +110.9 ps
   * - Clock insertion / skew at SS, core_clk
     - 274.1 / 15.7 ps
     - 274.4 / 15.5 ps
   * - Clock insertion / skew at SS, tx_clk and rx clocks
     - 125.8 / 9.4 ps; at most 112.2 / 4.2 ps
     - 127.1 / 9.7 ps; at most 115.2 / 4.3 ps
   * - Power at TT, workload; IR drop VDD
     - 83.4 mW; 2.14%
     - 83.6 mW; 2.14%
   * - Placed cells, fill and taps excluded
     - 55,104
     - 55,306
   * - Wire length
     - 360.7 mm
     - 388.2 mm
   * - SLVT share, utilization routed
     - 1.1%, 59.6%
     - 1.0%, 59.7%
   * - Coverage, lines / branches
     - 98.7% / 98.0%
     - 98.7% / 98.1%
   * - Mutants, all / control
     - 93.3% (28/30) / 85% (17/20)
     - 96.7% (29/30) / 85% (17/20)
   * - Scan shift; four-state reset simulation
     - 16 of 16; 18 of 18
     - 16 of 16; 18 of 18
   * - Restart bound, model / measured
     - none (cycles at 7:4)
     - 70 edges (model); at most 38.99 cycles (unit bench ``fifo_bound``)

The wire grew by 27.5 mm (7.6%): 2,474 new nets and 2,463 rerouted ones, routed around a
finished layout. Left as it is: in the flow's own report the hold of return lane 1's input pins
at FF fell from +11.3 to +10.5 ps, where a new flop joined a leaf of ``rx_clk1``; the sign-off's
worst hold over all paths is unchanged at +10.0 ps.
