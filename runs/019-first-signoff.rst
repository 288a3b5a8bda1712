019: the first whole sign-off of release 1.3
============================================

``make signoff`` in the working tree of commit 0f013ef (the layout of run 018, split at 20 um),
with release 1.2 rebuilt as the start from a copy of run 016's build folder with its stamps. Every
check of the sign-off command passed but two that a release build renews, and every project check
passed but the four-state reset simulation, which could not run on the RTL:

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed   (the LEF is release 1.2's; the models and the new
                                              list of spare cells are renewed by make handoff-views)
   PASS  frozen       4 of 4 items passed   (ports, pins, pin order and outline of release 1.2)
   PASS  equiv        6 of 6 items passed
   PASS  structure    7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       40 of 40 items passed
   PASS  power        8 of 8 items passed
   PASS  goals        5 of 5 items passed   (power_mw 47.445, at most 62.7)
   PASS  mutants      2 of 2 items passed   (27 of 30, 17 of 20)
   PASS  gatesim      24 of 24 items passed
   FAIL  record       13 of 18 items passed (power_mw 47.445, recorded as 83.553, and four more)
   gray_buses: 21 buses, limits 700 ps and 120 ps of spread, PASS
   clock_tree: limits 350 ps of insertion and 80 ps of skew per clock, PASS
   slvt_share: SLVT 1.3% of 41557 cells, start 47.4%, PASS
   scan shift: 16 passed, 0 failed
   rtl/clock_gate.sv:10: error: no module, interface, program or primitive is named ICGx4_ASAP7_75t_R
   xcheck_reset: cannot run: the simulator exited with 1 on the rtl

The RTL now instantiates the kit's clock gate, and the RTL run of ``make xcheck`` had only the
SRAM models. It now gets the kit's cell models as the netlist run does, and both pass 18 of 18.
The record check compares with release 1.2's figures until a clean rebuild writes release 1.3's
(run 020).

A new project check, ``scripts/gate_enables``, reads the worst setup and hold slack at the
enables of all 949 gates in both modes at both corners: +34.6 ps of setup at SS
(``clockgate$_341``, an enable of ``u_ingress``) and +66.7 ps of hold at FF. On release 1.2's
routed block, which has no gate, it fails as it should ("no clock gate enable was timed").
The sign-off's shift timing reaches the gated registers with ``scan_en`` held high: its worst
shift hold, +2.2 ps at FF, runs from ``scan_in[9]`` to ``u_body_mem.wdata0_q[59]``, a register
behind a clock gate, and the flow's shift timing with the copied views times the same paths.
