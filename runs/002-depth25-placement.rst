002: placement with DESKEW_DEPTH 25
===================================

``scripts/count_cells`` on the stitched netlist gave 44,507 instances at a depth of 16, 49,639 at
25 and 50,572 at 26, so the depth was set to 25 (commit 78fb2cb), 361 instances from the
planned 50,000. The outline follows the synthesized area at 52%, so it grew with the depth. The
run is ``make place FLOW_DIR=build/place25`` on commit 2c37328.

.. code-block:: text

   group                 WNS          TNS    failing
   core_clk             32.8          0.0          0
   tx_clk              638.2          0.0          0
   rx_clk0             745.7          0.0          0
   path delay          294.4          0.0          0
   core_clk worst: m_axis_tready -> u_status.out_data_q[31]
                   u_expander.slot_bank[4] -> u_expander.beat_term[9]    36.7

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001 (depth 16)
     - Run 002 (depth 25)
   * - core_clk WNS at SS, ideal clocks
     - +12.6 ps
     - +32.8 ps
   * - Logic cells after repair
     - 45,296
     - 50,428
   * - Core area
     - 22,927 um2
     - 24,258 um2
   * - Utilization after scan and buffers
     - 57.4%
     - 57.5%
   * - SLVT share
     - 2.2%
     - 1.5%

.. image:: 002-placed.png

Placed timing is within 5% of each period on every clock (core_clk no worse than -44 ps, the
others no worse than -80 ps) with margin. Not checked here: clock trees, hold with propagated
clocks, routing and extraction.
