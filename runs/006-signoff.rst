006: first full sign-off run on the routed layout
=================================================

``signoff run signoff/totana_psx.toml`` on the layout of run 005 (RTL of commit 2c37328). It took
17 minutes of wall time and 134 of CPU. Every check of the layout passed: placement, grid,
macros, routing, drc, lvs, parasitics, electrical, slack, corners, clocks, power and ir, as well
as equiv, size, sdc, constrained and exceptions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup and hold, all modes and corners
     - +36.2 ps, +10.1 ps
   * - Router violations, DRC rules beyond those of stock blocks
     - 0, 0 (27,272 markers in 15 stock rules, 58 of 288 windows)
   * - Static IR drop
     - 2.85% (19.9 mV), limit 3%
   * - Power at TT
     - 83.1 mW
   * - Placed cells, utilization
     - 53,331, 59.0%
   * - Wire, vias
     - 349,091 um, 542,942

The project's own checks on the same layout all passed (``make project-checks``):

.. code-block:: text

   mode   corner clock      sinks insertion   skew   slew
   func   slow   core_clk   11478     270.5   19.0   54.4
   func   slow   tx_clk       328     137.2   20.5   62.8
   func   slow   rx_clk1      311     115.5    3.2   49.7
   func   fast   core_clk   11478     159.0   16.6   31.5
   gray_buses: 11 buses, limits 700 ps and 120 ps of spread, PASS  (worst 190.3 ps, spread 49.1 ps)
   slvt_share: SLVT 2.3% of 53331 cells, start 52.0%, PASS

The checks that failed lie outside the layout:

.. code-block:: text

   FAIL  structure    fail constant_output: m_axis_tlast; fail unread_input: scan_mode
   FAIL  crossings    fail unlisted/func: 1110 crossings with no [[crossing]] entry
   FAIL  bench        14 of 19 items passed: training, registers, lane_faults, reset_core, reset_all
   ERROR mutants      the run training does not pass with no mutant on
   ERROR coverage     the run training does not pass
   FAIL  gatesim      the same five runs fail on the synthesized and the final netlist
   FAIL  rtl          fail macros: only in the final netlist: u_desc_mem.u_desc_ram1 (fakeram7_128x64)
   ERROR goals        this run measured no figure bench_train_response_ns
   ERROR record       runs/signoff.csv has no row for totana_psx

The bench fails the same five runs on the RTL, so gatesim follows from the bench and not from the
layout. The expander reads only bits 41:0 of a descriptor, so no output of the upper descriptor
macro is read; the rtl check drops that macro from the RTL, while synthesis keeps all ten macros
on purpose. Not checked: the record, which needs a run with ``--record``, and the
DRC windows that the deck did not draw.

.. image:: 006-routed.png
