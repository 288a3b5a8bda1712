017: first layout with clock gates
==================================

The first layout of the release 1.3 RTL from synthesis, on release 1.2's outline, macro places and
pin order, built from the working tree of commit c20acca. Synthesis gated 11,012 register bits
behind 487 gates and kept the twelve SRAM gates of the memory wrappers (P1, P3 of the plan's
Power section); it gave 33,629 cells against 47,118 for release 1.2, since the enable
multiplexers go. After global placement 98 gates whose registers spread over 30 um were split.
The layout routed with no violations in about 5 minutes on eight threads.

Two sign-off checks failed (``--only slack,clocks,electrical,sdc,constrained``):

.. code-block:: text

   FAIL  slack        41 of 42 items passed
         fail setup/func/SS: -0.002907 ns (at least 0), s_axis_tdata[120] to u_ingress.ready_q$_DFF_P_/D
   FAIL  clocks       38 of 40 items passed
         fail slew/func/TT: 86.649 ps (at most 60), u_tx_fifo_mem.rdata[122]$_DFFE_PP_/CLK; 32 of 13184 pins over
   PASS  electrical   13 of 13 items passed
   PASS  sdc          27 of 27 items passed
   PASS  constrained  19 of 19 items passed

The setup miss sits on a port path. The port budgets count from the mean clock arrival at the
registers on port paths, and synthesis had gated the host input registers (``head_data_q``,
``spare_data_q``) but not ``ready_q``, which has no enable. The gated ones, the large majority,
set the mean at 287.5 ps, and ``ready_q`` arrived at 243.8 ps, so its input path lost 44 ps. The
registers on port paths (found by walking the timer's fan-out of every host and lane port) are
now kept on the free clock (``tools/synth.tcl``, ``-except``), which costs 475 flops of gating.

The slew miss is one gate's 32 registers, the transmit FIFO's read data. The gate had been sized
up to ``ICGx8DC`` and still drove them at 99 ps at SS; run 018 found the cause.

With the port registers free (the same flow, ``build/route2``) the sign-off's power check gave
the first figure on the workload:

.. code-block:: text

   PASS  power        8 of 8 items passed
   instance sum 31.6 mW, of which SRAMs 12.6 mW and clock gates 1.2 mW; power_mw about 46.6 mW

against 83.6 mW for release 1.2 (run 016) and the target of 62.7 mW. Setup was +32.8 ps and hold
+28.4 ps at SS, and ``core_clk`` came out at 292.7 ps of insertion and 38.0 ps of skew at SS
(``scripts/clock_tree``).
