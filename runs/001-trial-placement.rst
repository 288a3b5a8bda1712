001: first full-size placement, DESKEW_DEPTH 16
================================================

The first synthesis of the complete RTL was taken through floorplan, power grid, scan swap, global
placement, scan stitching and detailed placement, and timed at SS with placement parasitics and
ideal clocks. Commit ab177d9 (flow) on the RTL of d20a87b.

.. code-block:: text

   group                 WNS          TNS    failing
   core_clk             12.6          0.0          0
   tx_clk              655.0          0.0          0
   path delay          314.0          0.0          0
   core_clk worst: u_distributor.u_write.gray_q[6] -> u_distributor.idle_ok

Every clock met its period with room, so no RTL change was needed for timing. The count after
scan insertion was 44,507 instances against the planned 50,000, which set the next step: the
deskew depth.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Instances after scan insertion
     - 44,507
   * - Core, starting utilization
     - about 303 x 75.6 um, 52.0%
   * - Utilization after scan and port buffers
     - 57.4%
   * - SLVT share
     - 2.2%
   * - Scan chains
     - 16, 928 to 929 flops on core_clk, 324 on tx_clk, 308 on each rx clock

Not checked in this run: clock trees, routing, hold with real clocks.
