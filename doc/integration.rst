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
     - Timing models at SS and FF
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
     - The block's constraints by mode (ps and fF), plain SDC that needs only the netlist and
       the libraries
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
synthesis leaves it out, and the models agree with the block's own timing within 2 ps at every
port (``make handoff-checks``).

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
