032: revision 3 laid out, and the sign-off record written
==========================================================

Revision 3 changes three units against release 1.5 (plan, Revision 3): ``tx_lane`` reloads the
lane enables while the core's reset is seen on ``tx_clk``, ``ingress`` refuses a template that
waits for room and counts one wait for a held configuration packet, and ``distributor`` takes
``IDLE_LEVEL`` 0 to 7 as 8 to 15. The spare cells could not carry the two counters and compares of
the waits, so the block was synthesized and laid out again from release 1.5's scripts and
settings, on a fresh ``build/`` of commit 0274a7c: release 1.4 was rebuilt from its own commit and
hashed as ``flow/start.sha256`` says, then ``make route`` and ``make signoff SIGNOFF_FLAGS=--record``.

The run made two layouts. The first, of commit 0274a7c, met every clock at the first try, and its
sign-off is shown below. Two faults of ``ingress`` found after it, by a unit bench and by a review of
the diff (a command beat refused for room while only the previous descriptor's write was pending,
and an access confirmed by a stale echo), changed the RTL (commits d66820d and e7aded2), and the
block was laid out again. On that placement the spare group ``spare_g04_0`` found no free site for
its ``tx_clk`` flop within 12 rows and 10 um of its point beside the transmit FIFO, so a group now
takes sites within 24 rows and 20 um (commit a77841a). No other setting changed, and no ECO was
needed after routing.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Layout
     - Synthesis, cells and registers
     - Global route overflow
     - Routed DEF
   * - first (0274a7c)
     - 35,248 and 13,668
     - 2 tracks on 2 edges
     - bc5045c22776
   * - second (a77841a)
     - 35,299 and 13,668
     - 7 tracks on 7 edges
     - c2bc5c4dc09c

Both routed with no violation. Release 1.5 had 35,257 cells and 13,649 registers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (fast grade, sign-off)
     - Release 1.5 (run 030)
     - First layout
     - Second layout
   * - Setup, worst, func SS
     - +73.2 ps
     - +43.7 ps
     - +66.0 ps, ``s_axis_tdata[120]`` into ``u_ingress.head_config_q``
   * - Hold, worst, FF
     - +8.1 ps
     - +6.5 ps
     - +9.0 ps, ``u_pattern_mem.addr_q[7]`` into an SRAM address pin
   * - Power at TT, workload
     - 51.68 mW
     - 52.36 mW
     - 52.36 mW
   * - IR drop, VDD / VSS
     - 2.01% / 2.85%
     - 2.02% / 1.81%
     - 2.02% / 1.81%
   * - Cell area
     - 8,380.2 um2
     - 8,436.8 um2
     - 8,436.1 um2
   * - Wire length
     - 323,930 um
     - 326,720 um
     - 327,334 um

On both layouts the worst setup path is a host input of the configuration type byte, whose compare
sets up the next ``s_axis_tready`` and the head's configuration flag behind the 400 ps input
budget. The logic there did not change. On the first layout an input buffer and a hold buffer stood
in series before it:

.. code-block:: text

   Startpoint: s_axis_tdata[120] (input port clocked by core_clk)
   Endpoint: u_ingress.ready_q$_DFF_P_
                         400.0  657.2 ^ input external delay
                          27.1  686.5 ^ input1988/Y (BUFx2_ASAP7_75t_R)
                          29.9  716.4 ^ hold5109/Y (BUFx2_ASAP7_75t_R)
                          42.2  766.2 v _49185_/Y (OR5x1_ASAP7_75t_SL)
                          37.1  803.3 v _49186_/Y (OR4x1_ASAP7_75t_SL)
                                924.1   data arrival time
                                970.5   data required time
                                 46.5   slack (MET)   [router's extraction; 43.7 ps in sign-off]

The sign-off of the first layout, ``make signoff SIGNOFF_FLAGS=--record``:

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 2 s
   PASS  frozen       4 of 4 items passed, 299 s
   PASS  equiv        6 of 6 items passed, 402 s
   PASS  slack        42 of 42 items passed, 521 s
   ERROR coverage     1 of 2 items passed, 880 s
   FAIL  bench        19 of 20 items passed, 1041 s
   ERROR mutants      0 of 1 items passed, 1237 s
   FAIL  gatesim      22 of 24 items passed, 1489 s
   PASS  power        8 of 8 items passed, 1682 s
   PASS  rtl          7 of 7 items passed, 1706 s
   PASS  ir           2 of 2 items passed, 1788 s
   PASS  clocks       40 of 40 items passed, 1822 s
   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL totana_psx (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, rebuilt

Two causes, neither in the layout. The committed views were release 1.5's (``rebuilt``: both
Liberty models and the spare list differ; the LEF did not), and ``make handoff-views`` renewed
them. The testbench still defaulted to revision 1, so its ``registers`` run expected ``ID``
0x50531901 and an underflow at ``IDLE_LEVEL`` 0 ("ID reads 50531903, expected 50531901 at revision
1", nine errors), which failed bench, coverage, mutants and gatesim through that one run. The
other eleven runs passed on the RTL and on both netlists. The bench moved to revision 3 and took
the new cases before the release rebuild (run 033).

The second layout had ``signoff run signoff/totana_psx.toml --record`` alone, with its views
renewed first. It gave the same verdict less ``rebuilt`` (26 passed; failed: bench, coverage,
mutants, gatesim, all on the same ``registers`` run), and wrote the figures in
``runs/signoff.csv`` that run 033 compares its own with: setup 0.066009 ns, hold 0.009021 ns,
52.3606 mW, 35,267 cells as the sign-off counts them, beats 5 and 5.001 and a training response of
24.494 ns from the passing runs. Equivalence, the frozen boundary, routing, DRC, power, IR drop
and the SDC checks passed on it, as on the first.

Every project check on the first layout's build passed: Gray buses (21, worst 252.5 ps), clock trees, SLVT 1.5%
of 44,808 cells with a start of 52.7%, gate enables (950 gates), the scan shift of all 16 chains,
and the four-state reset check on the RTL and the routed netlist (18 passed, 0 failed). The
standard grade's partial run passed design and timing (setup +132.6 ps at SS, hold +6.5 ps) and
failed its bench on the same ``registers`` run; its project checks passed.

The picture ``032-marked.png`` shows the second layout with its 980 clock gates in blue and the 348
spares in red.
