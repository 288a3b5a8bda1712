Integration notes
=================

Totana-PSX is delivered as one hardened block, ``totana_psx``, for the tester ASIC, which carries
four of them. This note lists what the chip team receives and what the block assumes of its
surroundings. The ports, registers and formats are in the interface document, and the clocking
and floorplan in the plan.

Views
-----

``make handoff`` writes every view into ``build/handoff/`` from the routed database of the same
build.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``totana_psx.gds``
     - Layout with the kit's cells; the SRAMs are the kit's abstract macros
   * - ``totana_psx.lef``
     - Abstract: outline, pins and obstructions, supply pins on the top straps
   * - ``totana_psx_slow.lib``, ``totana_psx_fast.lib``
     - Timing models at SS and FF, each written in a session of its own corner and from
       constraints without a driving cell, so that the clock port's driver is not counted twice
   * - ``totana_psx.v``
     - Final netlist, scan chains stitched
   * - ``totana_psx_slow.spef``, ``totana_psx_fast.spef``
     - Parasitics of the routed block (ASAP7 has one set of RC rules, so both are the same
       extraction)
   * - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - The block's constraints by mode (ps and fF)
   * - ``pin_order.txt``
     - Every pin with its edge and position, in order along each edge

Every figure that involves the SRAMs rests on their typical-only views, derated by 10%, and is an
estimate.

Pins and floorplan
------------------

The block is a strip with an aspect ratio of 4:1, long side east to west. The lane bundles lie on
the south edge in the PHY's lane order, lane 0 at the west end, each bundle holding
``tx_laneN_data``, ``rx_laneN_data``, ``rx_clkN`` and ``rx_rst_nN``. ``tx_clk`` and ``tx_rst_n``
enter mid-south between lanes 1 and 2. Both host streams, ``core_clk`` and ``core_rst_n`` are on
the north edge, the clock in the middle. The scan inputs are on the west edge and the scan
outputs on the east edge. The pin order file is written by the floorplan script and checked
against the committed copy in ``constraints/pin_order.txt`` on every build.

Signals are routed on M1 to M7. The power grid continues above M7 to straps on M8 and M9, which
are the block's supply pins.

Timing at the boundary
----------------------

Every host and lane port is registered at the boundary. Port budgets count from the mean clock
arrival at the port registers, so the block's insertion delay is not part of a port path:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Clock
     - Budget outside the block
   * - ``s_axis_*`` in, ``m_axis_tready``
     - ``core_clk``
     - 400 ps input delay
   * - ``s_axis_tready``, ``m_axis_*`` out
     - ``core_clk``
     - 400 ps output delay
   * - ``tx_laneN_data``
     - ``tx_clk``
     - 640 ps output delay
   * - ``rx_laneN_data``
     - ``rx_clkN``
     - 640 ps input delay

The constraints take every input as driven by a ``BUFx4`` cell and every output as loaded with
4 fF, one flop input and about 20 um of wire. The insertion delay of each clock is held to 350 ps,
to match the other port engines on ``core_clk`` and ``tx_clk`` and to fit the PHY's receive budget
on the recovered clocks.

Clocks and resets
-----------------

All six clocks are asynchronous to one another and are not related at the chip level. Every
crossing inside the block is synchronized and bounded at 700 ps. Each reset pin may be asserted
at any time, asynchronously, for at least four cycles of its own clock. At power-up all six
pins must be low together, with all clocks running, for at least 16 cycles of the slowest clock
(25.6 ns), so that every two-clock FIFO starts cleanly. A return lane whose recovered clock stops
(a CDR that has lost lock) holds its elastic buffer in reset until the clock returns.

Test
----

The block has 16 scan chains, each on one clock: chains 0 to 10 on ``core_clk``, 11 on ``tx_clk``
and 12 to 15 on ``rx_clk0`` to ``rx_clk3``. In shift mode ``scan_mode`` and ``scan_en`` are high
and every clock pin runs at up to 200 MHz. The scan flops have inverting outputs, so a pattern is
inverted once for each flop of odd position along a chain, and the chain list in the build says
where each flop sits. ``scan_mode`` is not used by the logic: every flop has a synchronous reset
and the block has no clock gates.
