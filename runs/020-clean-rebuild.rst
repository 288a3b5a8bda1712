020: release 1.3 clean rebuild
==============================

A fresh clone of commit cba983c, with ``build/`` a link to a new empty folder:
``make signoff SIGNOFF_FLAGS=--record``, then ``make handoff-views``. The make first rebuilt
release 1.2 from its own commit (f822f23), which rebuilt release 1.1 from 7962f22 and applied
its ECO, and that routed DEF matched run 016's byte for byte (``flow/start.sha256``). It then
synthesized, laid out and signed off release 1.3. The whole run took 39 minutes, about 15 of them
for the start. Its routed DEF and netlist are byte for byte those of run 019.

.. code-block:: text

   start: build/start/src/build/route/final.def is release 1.2's
   scan_swap: 499 clock gates, 487 of them joined to scan_en
   scan_stitch: 499 clock gates, 450 clones for registers spread over 20 um
   spares: 348 spare cells, 0.97% of the 35982 other cells, not counting taps and macros

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       40 of 40 items passed
   PASS  power        8 of 8 items passed
   PASS  goals        5 of 5 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   FAIL  rebuilt      1 of 4 items passed   (the LEF is release 1.2's; the models and the list of
                                             spare cells, renewed by make handoff-views)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: power_mw=47.445 setup_slack_ns=0.040944 hold_slack_ns=0.002219 ir_drop_pct=1.673
   gray_buses: 21 buses, limits 700 ps and 120 ps of spread, PASS
   clock_tree: limits 350 ps of insertion and 80 ps of skew per clock, PASS
   slvt_share: SLVT 1.3% of 41557 cells, start 47.4%, PASS
   scan shift: 16 passed, 0 failed
   xcheck:     18 passed, 0 failed

``scripts/gate_enables``, added to the project checks after this commit, was run on the same
routed database: +34.6 ps of setup at SS and +66.7 ps of hold at FF over 949 gate enables.

The clock trees, with the sinks behind gates and the SRAM clock pins counted (``scripts/clock_tree``,
functional mode; shift is the same; the slew column is the worst pin of the whole tree, a buffer's
in ``core_clk``, and no register or SRAM clock pin exceeds 60 ps at SS):

.. code-block:: text

   mode   corner clock      sinks gates  gated insertion   skew   slew
   func   slow   core_clk   11553   854   9492     308.2   40.7   82.2
   func   slow   tx_clk       341    14    152     158.3   21.8   53.5
   func   slow   rx_clk0      317    24    256     125.8    7.4   41.4
   func   slow   rx_clk1      317    19    256     164.4   14.9   64.7
   func   slow   rx_clk2      317    22    256     134.3   14.1   52.4
   func   slow   rx_clk3      317    16    256     114.6    9.7   43.8
   func   fast   core_clk   11553   854   9492     178.2   29.8   42.2
   func   fast   tx_clk       341    14    152      94.3   16.4   40.0
   func   fast   rx_clk0      317    24    256      73.2    6.5   32.8
   func   fast   rx_clk1      317    19    256      93.7    6.2   36.3
   func   fast   rx_clk2      317    22    256      77.0    9.5   39.6
   func   fast   rx_clk3      317    16    256      64.9    6.9   22.1

.. image:: 020-marked.png

Blue marks the 949 clock gates, red the 348 spare cells and orange their 28 tie cells. The gates follow the
registers: dense rows in the deskew stores and elastic buffers along the south edge, the expander
below the body SRAMs, the status queue in the middle, and single gates beside each SRAM's clock
pin. The 28 groups of spares sit on a 9 by 4 grid, clear of the macros and their channels.

Before and after, against release 1.2's release rebuild (run 016):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 016 (release 1.2)
     - Run 020 (release 1.3)
   * - power_mw, TT, workload
     - 83.55
     - 47.45
   * - SRAMs / register clock pins / clock tree with gates (mW)
     - 35.19 / 16.69 / 9.01
     - 12.64 / 5.31 / 7.29
   * - Leakage TT / SS (mW)
     - 1.308 / 1.465
     - 1.306 / 1.451
   * - Setup, worst, func SS (ps)
     - +39.6
     - +40.9
   * - Hold, worst, FF (ps)
     - +10.0
     - +2.2 (shift), +9.7 (func)
   * - core_clk insertion / skew, SS (ps)
     - 274.4 / 15.5
     - 308.2 / 40.7
   * - Clock gates / spare cells
     - 0 / 0
     - 949 / 348
   * - Synthesized cells / placed cells
     - 47,108 / 55,306
     - 33,755 / 41,557
   * - Starting / routed utilization
     - 52.4% / 59.7%
     - 47.4% / 55.5%
   * - Wire length (mm)
     - 388.2
     - 301.5
   * - Static IR drop VDD / VSS
     - 2.14% / 1.85%
     - 1.67% / 1.45%
   * - Mutants, all / control
     - 29 of 30 / 17 of 20
     - 27 of 30 / 17 of 20

The hold slack in shift mode at FF fell to +2.2 ps, from a scan input to a register behind a clock
gate (``scan_in[9]`` to ``u_body_mem.wdata0_q[59]``); it passes, with less margin than release
1.2's. ``core_clk`` arrives 33.8 ps later than in release 1.2, because most of its registers now sit
one gate deeper, and the tree builder balances the free registers against them.
