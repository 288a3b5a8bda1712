007: full sign-off after the RTL fixes
======================================

``make route`` and ``signoff run signoff/totana_psx.toml --record`` on commit 9461ad2: the RTL
with both descriptor macros in use, the crossing list and the structural exceptions in the
configuration, and the testbench passing all eleven runs. The run took 17 minutes (130 of CPU).
Twenty-seven checks passed and one failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rx_rst_n0
   PASS  slack        42 of 42 items passed
   PASS  bench        19 of 19;  coverage 98.4% of lines, 98.0% of branches
   PASS  mutants      93.3% of 30 (limit 85%), 75.0% of 20 in control logic (limit 70%)
   PASS  gatesim      22 of 22;  rtl 7 of 7;  equiv 6 of 6;  crossings 8 of 8
   PASS  drc, lvs, routing, ir (2.83%), power (83.3 mW at TT)
   figures: setup_slack_ns=0.050341 hold_slack_ns=0.011564 bench_train_response_ns=25.904

The descriptor change of commit 05a2aeb cleared the rtl check of run 006, and the crossing entries
and the two listed structural exceptions cleared crossings and structure. The electrical miss is
new: ``rx_rst_n0`` reached the asynchronous clears of its reset synchronizer with no port buffer.
``buffer_ports`` had given it one, and the timing repair after it folded that buffer into its two
loads. Each repair stage now buffers any input that lost its buffer (run 008).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 007
   * - Worst setup, all modes and corners
     - +36.2 ps
     - +50.3 ps
   * - Worst hold
     - +10.1 ps
     - +11.6 ps
   * - Checks failed
     - structure, crossings, bench, gatesim, rtl, goals (and mutants, coverage unable to run)
     - electrical
   * - Placed cells, utilization
     - 53,331, 59.0%
     - 53,495, 59.1%

The project's checks on this layout passed: every clock within 350 ps of insertion and 80 ps of
skew (core_clk 275.9 ps and 15.8 ps at SS), all eleven Gray buses, SLVT 2.1% of 53,495 cells,
and the scan shift through all sixteen chains of the routed netlist. The four-state reset check
of the routed netlist failed: ``m_axis_tvalid``, ``m_axis_tdata`` and the four lanes stay
unknown, because the registers of the two-clock FIFO handshakes have no reset and never leave X in
a gate-level four-state simulation. The RTL passes the same check.
