008: sign-off passes; RTL freeze
================================

``make route`` and ``signoff run signoff/totana_psx.toml --record`` on commit d9b6ad1 (the port
buffer fix of run 007), with the testbench of commit 4e2059d. The sign-off command passed every
check that applies, in 17 minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  bench 19 of 19, coverage 98.6% lines and 98.2% branches, mutants 96.7% and 80.0%
   PASS  gatesim, rtl, equiv, structure, crossings, drc, lvs, routing, grid, ir, power, clocks, sdc
   figures: setup_slack_ns=0.051649 hold_slack_ns=0.011627 power_mw=83.25
   SIGNOFF PASS totana_psx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``buffer_ports -inputs`` after each repair gave ``rx_rst_n0`` its buffer back (``input4456``),
which cleared the electrical check. Nothing else moved by more than a few picoseconds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - Run 008
   * - Worst setup (func, SS)
     - +50.3 ps
     - +51.6 ps
   * - Worst hold (func, FF)
     - +11.6 ps
     - +11.6 ps
   * - Electrical
     - 1 port without a buffer
     - pass
   * - IR drop, power at TT
     - 2.83%, 83.3 mW
     - 2.83%, 83.3 mW

The project's checks on this layout (``make project-checks``, ``make scan-shift`` and
``make xcheck`` on ``build/route/final.v``):

.. code-block:: text

   gray_buses: 11 buses, PASS; worst 189.5 ps (elastic buffer 0 write pointer, SS),
               worst spread 60.4 ps (elastic buffer 2 write pointer, SS)
   clock_tree: PASS; core_clk 276.2 ps insertion, 16.2 ps skew at SS; 160.9 ps, 14.8 ps at FF;
               tx_clk 152.4 ps, 18.2 ps at SS; rx clocks at most 119.0 ps, 2.7 ps
   slvt_share: SLVT 2.3% of 53,511 cells; utilization 52.0% at the start, 59.1% routed, PASS
   scan shift: 16 passed, 0 failed
   xcheck:     RTL 9 of 9; routed netlist 2 of 9 (m_axis_tvalid, m_axis_tdata and the lanes
               stay unknown), FAIL

The reset check of the netlist is the one miss. It stays in ``signoff/pending``, so the block is
not signed off although the sign-off command passes.

The RTL is frozen with this run: die 316.008 x 82.08 um, core 311.688 x 77.76 um, 52.0%
starting and 59.1% final utilization.

.. image:: 008-routed.png
