Integration notes
=================

Totana-PSX is delivered as one hardened block, ``totana_psx``, for the tester ASIC, which carries
four of them. This note lists what the chip team receives and what the block assumes of its
surroundings. The ports, registers and formats are in the interface document, and the clocking
and floorplan in the plan.

Views
-----

``make handoff`` writes every view into ``build/handoff/`` from the routed database of the same
build, and ``make handoff-checks`` checks them, after it, on the views alone. The LEF and both
models are also committed in ``views/``, and the sign-off compares them with every rebuild
(``make handoff-views`` renews them).

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - File
     - Contents
     - Made by
   * - ``totana_psx.gds``
     - Layout with the kit's cells; the SRAMs are the kit's abstract macros
     - ``flow/gds.py`` from the final DEF
   * - ``totana_psx.lef``
     - Abstract: outline, pins, supply straps, and M1 to M8 blocked over the whole block
     - ``write_abstract_lef`` in ``flow/abstract.tcl``, M9 left open by ``flow/handoff.py``
   * - ``totana_psx_slow.lib``, ``totana_psx_fast.lib``
     - Timing models at SS and FF, fast grade
     - ``write_timing_model`` in ``flow/abstract.tcl``, one session for each corner and mode,
       joined by ``flow/handoff.py``
   * - ``totana_psx.v``
     - Final netlist, scan chains stitched
     - ``flow/final.tcl``
   * - ``totana_psx_slow.spef``, ``totana_psx_fast.spef``
     - Parasitics of the routed block (ASAP7 has one set of RC rules, so both are the same
       extraction)
     - ``flow/final.tcl``
   * - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - The block's constraints by mode at the fast grade (ps and fF), plain SDC that needs only
       the netlist and the libraries; ``constraints/standard/`` holds the standard grade's
     - ``flow/handoff_sdc.tcl`` and ``flow/handoff.py``
   * - ``pin_order.txt``
     - Every pin with its edge, in order along each edge
     - ``flow/floorplan.tcl``

In the hand-off constraints the port budgets are resolved: each ``set_input_delay`` and
``set_output_delay`` counts from the clock pin of one register (``-reference_pin``), the one
nearest the mean clock arrival at the port registers at both corners. The driving cells name no
library, so that the files read at either corner.

The models are written from the hand-off constraints without their driving cells, which would
otherwise count a port's own driver into every arc. Each corner's model takes the arcs of the
scan ports from shift mode and those of every other port from functional mode. The setup and hold
tables hold the block's own derates. The clock-to-output tables do not, because the chip's timer
derates them as it derates its own cells (5% early and late, as in the block), and the groups
with an ``sdf_cond`` hold the early delays. Reset inputs carry only a setup arc, as their paths are bounded by ``set_max_delay`` in
the block, and ``m_axis_tlast``, which is constant, carries none.

The model writer leaves out paths that pass from one output of a cell to another. The only such
cell in the kit's libraries that synthesis would use is the full adder (carry to sum), so
synthesis leaves it out, and the models agree with the block's own timing within 0.85 ps at
every port group, at SS and FF (``make handoff-checks`` on run 035, against a tolerance of 2 ps).

Every figure that involves the SRAMs rests on their typical-only views, derated by 10%, and is an
estimate.

Power connection
----------------

The block's supply pins are its top straps on M9, the kit's top routing layer. ``VDD`` and
``VSS`` straps alternate across the whole block, 1.6 um wide, run from south to north across
the core, and repeat every 10.8 um for each net. The abstract blocks M1 to M8 over the whole
outline and leaves M9 open, so that the chip's M9 straps can be laid exactly onto the block's
straps, at the positions that the LEF gives. Every strap must be joined, because the block's
grid below M9 is fed only from them.

Pins and floorplan
------------------

The block is a strip with an aspect ratio of 4:1, long side east to west. The lane bundles lie on
the south edge in the PHY's lane order, lane 0 at the west end, each bundle holding
``tx_laneN_data``, ``rx_laneN_data``, ``rx_clkN`` and ``rx_rst_nN``. ``tx_clk`` and ``tx_rst_n``
enter mid-south between lanes 1 and 2. Both host streams, ``core_clk`` and ``core_rst_n`` are on
the north edge, the clock in the middle. The scan inputs are on the west edge and the scan
outputs on the east edge. The pin order file is written by the floorplan script and checked
against the committed copy in ``constraints/pin_order.txt`` on every build.

Signals are routed on M1 to M7. The power grid continues above M7 to straps on M8 and M9, of
which the M9 straps are the block's supply pins.

Changes in release 1.4
----------------------

Release 1.4 is the same block on a smaller outline. The ports, their edges, their order
(``pin_order.txt``), the clocks, the constraints and the port budgets are those of release 1.3,
but every physical fact of the abstract changes, so the chip's floorplan, the PHY's lane wiring
and the supply hookup must be redone from the new LEF.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.3
     - Release 1.4
   * - Die (R0, PHY to the south)
     - 321.84 x 80.46 um, 25,895 um\ :sup:`2`
     - 308.88 x 77.22 um, 23,852 um\ :sup:`2`
   * - ``s_axis_*`` (north, 0.192 um)
     - x = 132.492 to 160.524 um
     - x = 126.012 to 154.044 um
   * - ``core_clk`` (north)
     - x = 160.812 um
     - x = 154.332 um
   * - ``m_axis_*`` (north, 0.192 um)
     - x = 161.292 to 173.964 um
     - x = 154.812 to 167.484 um
   * - Lane 0 bundle (south, 0.96 um)
     - x = 6.684 to 69.084 um
     - x = 5.052 to 67.452 um
   * - Lane 1 bundle (south, 0.96 um)
     - x = 78.108 to 140.508 um
     - x = 73.212 to 135.612 um
   * - ``tx_clk``, ``tx_rst_n`` (south)
     - x = 160.428, 161.388 um
     - x = 153.948, 154.908 um
   * - Lane 2 bundle (south, 0.96 um)
     - x = 181.356 to 243.756 um
     - x = 173.244 to 235.644 um
   * - Lane 3 bundle (south, 0.96 um)
     - x = 252.780 to 315.180 um
     - x = 241.452 to 303.852 um
   * - ``scan_en``, ``scan_mode``, ``scan_in`` (west)
     - y = 3.948 to 34.140 um, 1.776 um apart
     - y = 3.756 to 30.924 um, 1.60 um apart on average
   * - ``scan_out`` (east)
     - y = 3.948 to 30.588 um, 1.776 um apart
     - y = 3.756 to 27.708 um, 1.60 um apart on average
   * - M9 supply straps, 1.6 um wide, 10.8 um apart a net
     - 29 ``VDD`` from x = 6.76 um, 30 ``VSS`` from x = 4.16 um
     - 28 ``VDD`` from x = 6.76 um, 29 ``VSS`` from x = 4.16 um

Pin positions are the centres of the pin shapes in the routed DEF of run 022, equal to the LEF's.
The die width is a whole number of M5 and M9 pitches, so four engines placed side by side at
the block's width keep their pins and straps on the chip's tracks. The clock insertion delays
below are those of release 1.4, and the other engines must be balanced to them again.

The hand-off constraints of both modes differ from release 1.3's only in the register that each
port budget counts from (``-reference_pin``), one for each of the six clocks, because the
register nearest the mean clock arrival at the port registers is chosen again on the new layout.
For ``core_clk`` it is now ``g_lane[3].u_deskew.store[11][22]`` in place of
``u_status.trn_data_q[48]``. Every delay value, clock, uncertainty and exception is unchanged.

Changes in release 1.5
----------------------

Release 1.5 is the same block at two speed grades, on release 1.4's die, pins and supply straps:
the LEF is release 1.4's, byte for byte, so the chip's floorplan and wiring stand. The layout,
netlist, parasitics and timing models are new, built at the fast grade.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Clock
     - Standard grade
     - Fast grade
   * - ``core_clk``
     - 1.125 GHz (888.89 ps)
     - 1.25 GHz (800.0 ps)
   * - ``tx_clk``
     - 625 MHz (1.6 ns)
     - 694.44 MHz (1.44 ns)
   * - ``rx_clk0`` to ``rx_clk3``
     - 625 MHz +/-300 ppm
     - 694.44 MHz +/-300 ppm
   * - Deskew window, 25 words
     - 40.0 ns of lane skew
     - 36.0 ns of lane skew

A device whose lanes are skewed by more than 36 ns needs the standard grade. The hand-off
constraints come for each grade, ``constraints/func.sdc`` and ``shift.sdc`` for the fast grade
and ``constraints/standard/`` for the standard one, with the same budgets. At the fast grade every
crossing inside the block is bounded at 500 ps instead of 700 ps; the reset pins keep 700 ps. The
timing models are written at the fast grade, whose periods bound their arcs. Each port budget
counts from a register chosen again on the new layout (``-reference_pin``): for ``core_clk``
``u_trainer.queue_data_q[2][66]``, for ``tx_clk`` ``u_tx_fifo_mem.raddr_q[4]``, and a word of each
elastic buffer for the recovered clocks, the same at both grades.

Some ports see a changed cycle. The counts are core cycles against release 1.4, the same at both
grades:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Port or behaviour
     - Change
   * - Transmit lanes
     - Each packet leaves the expander one core cycle later, so it reaches the lanes up to one
       lane word later. Content, order and rate are unchanged.
   * - Status records of the receive path
     - Receive reports and lane events enter the status queue one cycle later (five cycles after
       the receive check decides instead of four), and the ``RX_GOOD``, ``RX_BAD`` and
       ``LANE_EVENTS`` counts step one cycle later.
   * - Training
     - A feedback frame is applied one cycle after it reaches the trainer, so ``EQ_STATE``, the
       done record and the new settings in the training words come one cycle later, the feedback
       timer restarts one cycle later, and a STOP, START or ``TRAIN_MODE`` clear in that cycle
       drops the frame (interface document, Training). The testbench measures a training response
       of 24.494 ns at the fast grade's clocks (run 028), against 36 ns.
   * - ``IDLE_LEVEL``
     - A new value is used one cycle after the register changes.
   * - ``s_axis_tready``
     - Unchanged for the same history of the ports. Under backpressure from the lanes the
       expander holds eight slots in flight instead of seven, so a body beat's space can be freed
       one slot earlier.
   * - ``m_axis``, register reads
     - Unchanged in every cycle.

Changes in release 1.6
----------------------

Release 1.6 is revision 3 of the block (``ID`` 0x50531903), on release 1.4's die, pins and supply
straps, so the LEF is release 1.4's, byte for byte. The layout, netlist, parasitics and timing
models are new, built at the fast grade as for release 1.5, and both grades' constraints are
unchanged. Each port budget counts from a register chosen again on the new layout: for
``core_clk`` ``u_pattern_mem.wdata_q[91]``, for ``tx_clk`` ``u_tx_lane.tx_lane3_data[9]``, and a
word of each elastic buffer for the recovered clocks. The insertion delays below are release
1.6's, and the other engines must be balanced to them again.

At the ports, revision 3 differs from revision 1 in four behaviours (interface document,
Revisions). Software for revision 1 runs unchanged on it. What it must no longer do to work round
revision 1 is listed beside each.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Behaviour
     - Change
   * - ``IDLE_LEVEL`` 0 to 7
     - Act as 8 to 15, so the transmit FIFO no longer runs dry between frames. Revision 1 software
       kept the register at 8 or more.
   * - ``TX_LANE_EN`` after a core reset
     - The lanes take the reset value, all four on, within a few ``tx_clk`` edges after
       ``core_rst_n`` falls (interface document, Transmit lanes under resets). Revision 1 software
       wrote ``CTRL`` after every core reset.
   * - A template that waits for room while the rings cannot drain
     - Refused with a host error record, cause 4, instead of holding ``s_axis_tready`` low for
       ever; a configuration packet behind it is applied within its ``DRAIN_TIMEOUT``.
   * - Wait of a held configuration packet
     - One ``DRAIN_TIMEOUT`` from the packet, where revision 1 could wait twice as long.

Changes in release 1.7
----------------------

Release 1.7 is revision 4 of the block (``ID`` 0x50531904), a metal-only change of release 1.6.
Every cell, fill included, keeps its master and place, so the GDS differs from release 1.6's only
in the layers V1 to M7 (run 035), and the LEF is release 1.6's (and release 1.4's) byte for byte. Sixteen
spare gates now carry logic, and the wires of 33 nets were routed again, the configuration
registers' and read-back's among them. The netlist, parasitics and timing models are new, the
clock trees are release 1.6's, and both grades' constraints are unchanged.

At the ports, revision 4 differs from revision 3 in one behaviour (interface document,
Revisions). After configuration packets that are acknowledged with the timeout bit while
``tx_clk`` is stopped with its reset high, the lanes take the ``TX_LANE_EN`` that ``CTRL`` holds
by the fourth rising ``tx_clk`` edge after the clock returns, whatever the number of packets.
Software for revisions 1 and 3 runs unchanged; it no longer needs to write ``CTRL`` again once
``tx_clk`` runs.

Timing at the boundary
----------------------

Not every port meets a register at the boundary. The return lanes and the resets reach their
first registers through buffers only, but three host inputs pass logic first, and the transmit
lanes pass a select after their output registers. The table gives the logic cells on the deepest
path of each group, with buffers, inverters and hold delay cells left out, as ``make census``
lists them on release 1.7's routed database (run 034, as on release 1.6's; release 1.4's figures of run 025 in
brackets where they differ). No input reaches an output without a register in between.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 48

   * - Ports
     - Direction
     - Logic cells
     - Deepest path
   * - ``m_axis_tready``
     - in
     - 3 (11)
     - A select between the status unit's two next states, into ``u_status.count_q`` and the
       other queue registers. The port reaches 86 registers (75).
   * - ``s_axis_tdata``
     - in
     - 5 (7)
     - Bit 120 into ``u_ingress.head_config_q``, because the packet type decides the head's
       configuration flag and ``s_axis_tready``
   * - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tkeep``
     - in
     - 4, 3, 2
     - Into the head registers
   * - ``rx_laneN_data``, ``core_rst_n``, ``tx_rst_n``, ``rx_rst_nN``
     - in
     - 0
     - Into the lane input registers and the reset synchronizers' clears
   * - ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tdata``
     - out
     - 0
     - From ``u_ingress.ready_q``, ``u_status.out_valid_q`` and ``out_data_q``
   * - ``m_axis_tlast``
     - out
     - none
     - Held high by a tie cell
   * - ``tx_laneN_data``
     - out
     - 2
     - The lane hold select after the output registers, from ``u_tx_lane.lane_hold`` and
       ``lane_en``

Port budgets count from the mean clock arrival at the port registers, so the block's insertion
delay is not part of a port path:

.. list-table::
   :header-rows: 1
   :widths: 34 14 22 30

   * - Ports
     - Clock
     - Budget outside the block
     - Worst slack at SS, setup and hold, fast grade (run 034)
   * - ``s_axis_*`` in, ``m_axis_tready``
     - ``core_clk``
     - 400 ps input delay
     - +60.5 ps, +52.6 ps
   * - ``s_axis_tready``, ``m_axis_*`` out
     - ``core_clk``
     - 400 ps output delay
     - +102.6 ps, +88.4 ps
   * - ``tx_laneN_data``
     - ``tx_clk``
     - 640 ps output delay
     - +319.8 ps, +80.8 ps
   * - ``rx_laneN_data``
     - ``rx_clkN``
     - 640 ps input delay
     - +573.9 ps, +41.8 ps (the worst of the four lanes)

The slack figures are those of ``build/route/reports/port_budgets.txt`` on the routed
database, on the router's extraction. At the fast grade every budget keeps its value, so the
ports' slacks are smaller by the shorter period where a path spans a whole cycle. The transmit lanes pass a select after their
output registers since release 1.2 (the lane hold under resets), which costs about 300 ps of
their budget.

The constraints take every input as driven by a ``BUFx4`` cell and every output as loaded with
4 fF, one flop input and about 20 um of wire. The insertion delay of each clock is held to 350 ps,
to match the other port engines on ``core_clk`` and ``tx_clk`` and to fit the PHY's receive budget
on the recovered clocks. The figures of run 035, release 1.7, which equal release 1.6's
(``scripts/clock_tree``, latest and earliest arrival at the register and SRAM clock pins, those
behind the clock gates included, on the sign-off command's extraction):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - Insertion SS / FF
     - Skew SS / FF
     - Sinks (behind gates)
   * - ``core_clk``
     - 254.1 / 155.5 ps
     - 34.0 / 25.8 ps
     - 12,140 (9,859 behind 897 gates)
   * - ``tx_clk``
     - 173.2 / 99.7 ps
     - 15.7 / 7.3 ps
     - 341 (152 behind 16 gates)
   * - ``rx_clk0`` to ``rx_clk3``
     - 126.2 to 167.6 / 72.5 to 98.0 ps
     - at most 14.2 / 8.5 ps
     - 317 each (256 behind 16 or 19 gates)

Release 1.4's ``core_clk`` tree had 301.1 ps of insertion at SS and 47.4 ps of skew. Release 1.5
builds every tree from its port with the tree builder's own balance, which takes the registers
behind each gate into account, so ``core_clk`` arrives 42.3 ps earlier and ``tx_clk`` 21.3 ps
later than in release 1.4, all within the 350 ps budget that the other port engines are matched
to. Release 1.6 builds its trees the same way; against release 1.5 ``core_clk`` arrives 4.7 ps
earlier and ``tx_clk`` 0.1 ps later at SS.

The other port engines must balance their own ``core_clk`` and ``tx_clk`` trees to these
insertion delays, or the chip's clock tree must delay the earlier engines, so that transfers
between engines see the same clock. The port budgets above do not include the insertion delay,
because they count from the mean arrival at the port registers.

Clocks and resets
-----------------

All six clocks are asynchronous to one another and are not related at the chip level. Every
crossing inside the block is synchronized and bounded at 700 ps, and at 500 ps in the fast
grade's constraints. Each reset pin may be asserted
at any time, asynchronously, for at least four cycles of its own clock.

Both sides of each two-clock FIFO reset together. ``core_rst_n`` also resets the read side of
the transmit FIFO on ``tx_clk`` and the write side of each elastic buffer on its ``rx_clkN``;
``tx_rst_n`` and each ``rx_rst_nN`` also reset their FIFO's side on ``core_clk``. Each of these
crossings goes through a reset synchronizer of the receiving clock with an asynchronous clear,
so a pulse of any length is caught even while that clock is stopped. ``core_rst_n`` therefore
reaches six domains, and the chip's reset tree must bring it to all of them within the 700 ps
bound of the reset inputs, like the other five pins. After a reset the two sides restart through
an exchange of two-wire phases (interface document, Two-clock FIFO resets). From the rise of the
later pin, or from a restart such as an elastic buffer's overflow, both sides run within 70
cycles of the slower of the two clocks (112 ns at 625 MHz), for any pattern of edges from 1:2 to
2:1, including the 9:5 of ``core_clk`` against the lane clocks; the restart model proves the
bound, and the unit benches measured at most 39 cycles. Time during which a clock is stopped adds
to it. A return lane whose recovered clock stops (a CDR that has lost lock) holds its elastic
buffer stopped until the clock returns.

The transmit lanes carry only well-formed words under every reset (interface document, Transmit
lanes under resets). From the first ``tx_clk`` edge after ``tx_rst_n`` or ``core_rst_n`` falls,
every enabled lane sends the filler word and every disabled lane zero, also when ``tx_clk`` was
stopped at the fall, until the FIFO runs again. A device under test therefore sees no word from
before a transmit or core reset once ``tx_clk`` has seen the fall. ``TX_UNDERFLOW`` keeps its value
through a transmit reset alone until the transmit FIFO runs again and then reads 0; a core reset
clears it at once.

At power-up all six pins must be low together, with every clock that is present running, for at least 16 cycles
of the slowest clock (25.6 ns). Every register of the FIFO crossings, their synchronizer stages
included, is then set by reset, so no output depends on the power-up state of a flop once the
pins rise. The four-state simulation of the routed netlist shows this (``make xcheck``).

Power
-----

On the sustained workload run (``+test=workload``) at the fast grade's clocks the block draws
52.4 mW at TT (run 035, as release 1.6; release 1.5 drew 51.7 mW, run 028, and release 1.4 47.3 mW at the standard
grade's clocks, run 023), with the specification's 1.5 mW for each SRAM, and 1.3 mW leakage. The
clocks run 10% faster than the standard grade's on the same activity per cycle. That run
moves packets each way at the full rate and leaves training idle: the pattern SRAMs are never
read, so their clocks stay off. The training figure of 41.0 mW below was measured on release 1.3's
layout at the standard grade and was not measured again. The static IR drop, with each SRAM taken
at 1.5 mW and the supply taken at the M9 straps, is 2.02% on VDD and 1.81% on VSS (run 035),
against 3% per rail; the worst point of both rails lies at the first transmit FIFO macro. These
figures are estimates, because the SRAMs have typical views only and their power is what Liberty
and the sign-off configuration state. The drop inside the block adds to the chip grid's drop
down to the M9 straps. In the testbench's training run release 1.3 drew 41.0 mW; that run brings
the block up, plays patterns and answers feedback, so the figure is a mix of phases and not the
power of sustained training, in which the pattern SRAMs are read in about 38% of the core cycles
(plan, Power).

The power comes down through clock gates: every SRAM clock pin passes its own gate, enabled by
the macro's access, and synthesis gated every register bank of eight bits or more that has an
enable, 980 gates in all after the layout split them by place (run 035). The registers on port paths stay
on the free clock. The block's power therefore follows its traffic more closely than release
1.2's did, and an idle block draws much less than the workload figure.

What was not checked: timing of the SRAM paths other than on their typical views derated; glitch
power; and DRC beyond the kit's flow deck.

Spare cells
-----------

The block was built with 348 spare cells for later metal-only changes, in 28 groups spread over the core:
each group has three NAND2, two NOR2, two inverters, two buffers, an AOI22 (a 2:1 multiplexer
with an inverter) and two scan flops on ``core_clk``, and six groups near the transmit FIFO have
two more scan flops on ``tx_clk``. Every input is tied low to the group's own tie cell, and every
output is open. The gates are marked dont_touch; the flops are clocked by the trees like other
registers, with D, SE and SI tied low, and belong to no scan chain. Their names start with
``spare_``, and ``views/spare_cells.txt`` lists each spare with its cell and place, generated by
``scripts/spare_list`` from the routed DEF (the sign-off holds the committed list to each
rebuild). Release 1.7 took 16 of the gates from four groups (plan, Revision 4), so 332 spares and
the 28 tie cells remain in the list; the gates taken keep their ``spare_`` names and are listed
in ``build/route/eco_spares.txt``.

Test
----

The block has 16 scan chains, each on one clock: chains 0 to 10 on ``core_clk``, 11 on ``tx_clk``
and 12 to 15 on ``rx_clk0`` to ``rx_clk3``. In shift mode ``scan_mode`` and ``scan_en`` are high
and every clock pin runs at up to 200 MHz. The scan flops have inverting outputs, so a pattern is
inverted once for each flop of odd position along a chain, and the chain list in the build says
where each flop sits.

Every SRAM and most registers sit behind a kit clock gate (``ICGx*``), and every gate takes
``scan_en`` as its test enable: while ``scan_en`` is high each gate passes every clock edge, so
every flop shifts and every SRAM is clocked, and during capture (``scan_en`` low) the gates
follow their functional enables, so the enable logic is tested too. ``scan_en`` is held by case
analysis in both modes and its own edges are not timed, so it must change with the clocks
stopped, or settle at least one shift period (5 ns) before the next clock edge. ``scan_mode`` is
not used by the logic: every flop has a synchronous reset.

The spare flops (``spare_*``, listed in ``views/spare_cells.txt``) are clocked but belong to no
chain.
