034: revision 4 as a metal-only change of release 1.6, and the sign-off record
==============================================================================

Revision 4 changes ``ingress`` alone (plan, Revision 4): the lane-enable update toggle flips only
once the previous flip has been echoed, the flip is owed otherwise, and ``ID`` reads version 4.
Synthesis of the new RTL keeps release 1.6's 13,669 registers, one renamed, so the change was
made on release 1.6's routed database rather than in a new layout. Release 1.6 was rebuilt from
its own commit (ae41d01) in ``build/start/src`` and hashed as ``flow/start.sha256`` says, and
``flow/eco.tcl`` made the change on it as the stage ``4_eco``. Then ``make route``, ``make
signoff SIGNOFF_FLAGS=--record``, ``make census`` and ``make handoff-views`` ran on commit 5bcf490
and the seed regression on the same RTL and testbench.

Cause and fix
-------------

The old next-state logic of ``toggle_q`` and ``echo_stale_q`` sits beside the configuration state
machine, and release 1.6's netlist already holds the two terms that the new logic needs: E, high
in ``CFG_TOGGLE`` or in reset, and the compare of the echo with the toggle. The new next states
(plan, Revision 4) and the three low bits of the read-back took 16 spare gates of four groups. The
read-back's bits 0 and 2 take the read value ahead of its last inverter, which the first try had
kept: that try put two gates on the read-back path and left it the worst core path at +54.2 ps
(SS, the flow's extraction), where the second left it no worse than release 1.6, +60.5 ps. Four
gates of release 1.6 are left without load and stay in place with open outputs.

.. code-block:: text

   eco: _49248_ (AO32x1_ASAP7_75t_R) drives only _28179_, taken off
   eco: _49253_ (AO21x1_ASAP7_75t_R) drives only _28184_, taken off
   eco: _43293_ (INVx1_ASAP7_75t_R) drives only _22224_, taken off
   eco: _43316_ (INVx1_ASAP7_75t_R) drives only _22247_, taken off
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 16 spare gates taken, 4 dead nets taken off, 33 nets routed again
   4_eco: 89 s

Incremental global routing and the detailed router took the 33 nets, with six violations in the
first pass and none from the second. The stage is repeatable: run again after a change of
comments in the constraints, it wrote the same routed DEF (7c4544187058).

For comparison the flow's own stages also laid out revision 4 from scratch (``make route
FINAL_SOURCE=3_detail_route``, not signed off). On the flow's extraction that layout gave +67.6 ps
of setup and +23.2 ps of hold on ``core_clk`` at SS, against +60.5 and +28.6 ps for the metal-only
change, which keeps every cell and place of the signed-off release 1.6.

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  design       14 of 14 items passed, 197 s
   PASS  frozen       5 of 5 items passed, 340 s
   PASS  equiv        6 of 6 items passed, 520 s
   PASS  slack        42 of 42 items passed, 526 s
   PASS  lvs          7 of 7 items passed, 531 s
   PASS  routing      5 of 5 items passed, 1104 s
   PASS  bench        20 of 20 items passed, 1282 s
   PASS  coverage     3 of 3 items passed, 1781 s
   PASS  drc          3 of 3 items passed, 1977 s
   PASS  gatesim      24 of 24 items passed, 2003 s
   PASS  rtl          7 of 7 items passed, 2088 s
   PASS  mutants      2 of 2 items passed, 2145 s
   PASS  power        8 of 8 items passed, 2235 s
   PASS  ir           2 of 2 items passed, 2338 s
   SIGNOFF PASS totana_psx: 30 passed; not applicable: antenna, levels, faults, record

The frozen check, now against release 1.6's routed DEF, found 0 changes in each of base layers,
ports, pins, pin order and outline. The record check does not apply to a run that writes the
record; the figures moved from run 032 as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 032 (release 1.6)
     - Run 034 (revision 4)
   * - Setup, func SS (``s_axis_tdata[120]`` into ``u_ingress.head_config_q``)
     - +66.0 ps
     - +66.5 ps
   * - Hold, FF (``u_pattern_mem.addr_q[7]`` into an SRAM's address pin)
     - +9.0 ps
     - +9.0 ps
   * - Power at TT on the workload
     - 52.361 mW
     - 52.362 mW
   * - Wire length
     - 327,334 um
     - 327,703 um
   * - Cells of the synthesized netlist
     - 35,267
     - 35,269
   * - IR drop, VDD and VSS
     - 2.02%, 1.81%
     - 2.02%, 1.81%

Mutants and coverage are those of release 1.6: 28 of 30 and 18 of 20 with the extra run, 27 of 30
(90%) at the release bars, and 98.3% of lines and 97.7% of branches by the design's own runs. The
project's checks all pass: Gray buses (21, worst 243.8 ps), clock trees (``core_clk`` 254.1 ps of
insertion and 34.0 ps of skew at SS, as release 1.6), SLVT 2.8% of 44,815 cells, gate enables
(980 gates, +122.9 ps at SS and +66.6 ps at FF), the scan shift of all 16 chains on release 1.6's
chain list, and the four-state reset check on the RTL and the routed netlist (18 passed). The
census gives ``core_clk`` +57.8 / +28.6 ps at SS and +212.5 / +11.1 ps at FF (release 1.6: +58.0
and +212.0 ps of setup). ``make handoff-views`` left the LEF as it was and moved the models by
tenths of a picosecond near the rerouted nets; the list of spares lost the 16 gates taken.

The standard grade's partial run on the same layout passed its design, bench and timing checks:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 407 s
   PASS  bench        20 of 20 items passed, 672 s
   PASS  sdc          27 of 27 items passed, 1248 s
   figures: bench_tx_beats_per_9_cycles=5 bench_rx_beats_per_9_cycles=5.001 bench_train_response_ns=25.981
            period_ns=0.88889 setup_slack_ns=0.15538 hold_slack_ns=0.008981 ...

Setup there is +155.4 ps at SS and +306.3 ps at FF (release 1.6: +154.9 and +305.8 ps), and the
Gray bus, clock tree and gate enable checks pass at the standard constraints. ``make signoff``
ended with exit 0, and ``make handoff-checks`` passed on the same build: the four constraint files
read alone, the abstract's 516 pins, and the models within 0.85 ps of the block.

The seed regression on the same RTL and testbench passed 1,248 of 1,248 runs: 416 at seeds 1 to 8
(967 s) and 832 at seeds 9 to 24 (1,026 s), both grades, both simulators, four runs at a time.

``runs/034-marked.png`` is the routed die with the clock gates in blue, the spares in red, their
ties in orange and the 16 gates taken in green; ``doc/layout.png`` is ``build/route/routed.png``
of this run scaled to 1,200 pixels wide.

Not run here: ``make ci``, which runs on the release commit (run 035).
