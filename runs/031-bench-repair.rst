031: the testbench repaired on release 1.5, and the IDLE_LEVEL erratum planned in metal
=====================================================================================

Release 1.5's RTL, constraints and layout (commit 25ade70, runs 029 and 030) are unchanged here.
The runs below take the testbench from the signed-off one to the repaired one, check the fixed
revision's tests against both the release and its patched copy, and estimate the metal-only change
on the routed database of the grade's development build, which is run 028's layout to the byte
(DEF 898153237b81).

Seed regression
---------------

``make seeds`` (1,248 runs: 13 runs, seeds 1 to 24, two grades, two simulators, four at a time)
on the signed-off testbench failed 16 runs, each traced to the bench:

.. code-block:: text

   FAIL  training    seed 20  fast      four-state  12116.380 ns: ERROR training frame 14 starts after the trainer stopped
   FAIL  training    seed 24  fast      four-state   8631.490 ns: ERROR training frame 24 word 0 (address 91): seen 01253948 ...
   FAIL  reset_core  seed  3  fast      four-state  19450.755 ns: ERROR unexpected host error record 5301000000000000
   FAIL  reset_core  seed 10  fast      four-state   7945.084 ns: ERROR unexpected host error record 5301000000000000
   FAIL  training    seed 11  standard  four-state   9682.709 ns: ERROR training frame 26 word 0 (address 224): seen 03b0f8b5 ...
   FAIL  training    seed 19  standard  four-state   9492.926 ns: ERROR training frame 23 word 0 (address 247): seen 04d4ad33 ...
   FAIL  training    seed 22  standard  four-state  10303.599 ns: ERROR training frame 18 starts after the trainer stopped
   FAIL  reset_core  seed 18  standard  four-state  22404.852 ns: ERROR unexpected host error record 5301000000000000
   FAIL  training    seed 14  fast      verilator    8858.125 ns: ERROR training frame 25 word 0 (address 240): seen 049a7415 ...
   FAIL  training    seed 20  fast      verilator   12116.380 ns: ERROR training frame 14 starts after the trainer stopped
   FAIL  training    seed 24  fast      verilator    8631.490 ns: ERROR training frame 24 word 0 (address 91): seen 01253948 ...
   FAIL  reset_core  seed  3  fast      verilator   19637.955 ns: ERROR unexpected host error record 5301000000000000
   FAIL  training    seed 11  standard  verilator    9682.709 ns: ERROR training frame 26 word 0 (address 224): seen 03b0f8b5 ...
   FAIL  training    seed 13  standard  verilator    9778.034 ns: ERROR training frame 4 word 0 (address 23): seen 06f9e1ad ...
   FAIL  training    seed 19  standard  verilator    9492.926 ns: ERROR training frame 23 word 0 (address 247): seen 04d4ad33 ...
   FAIL  training    seed 22  standard  verilator   10303.599 ns: ERROR training frame 18 starts after the trainer stopped
   seed regression: 1232 passed, 16 failed, wall time 418 s

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Testbench
     - Release 1.5, revision 1
     - Patched copy, revision 3
     - Failing runs by cause
   * - Signed off (release 1.5)
     - 1,232 of 1,248
     - not run
     - training 12 (patterns 9, STOP count 3), ``reset_core`` 4
   * - Training, reset and lane fault repairs
     - 1,248 of 1,248
     - not run
     - none
   * - Repaired, with the new stimulus and the revision checks
     - 1,248 of 1,248
     - 1,248 of 1,248
     - none

The repairs are listed with their faults in the verification document (Repairs after release 1.5).
On release 1.4's RTL (commit c5390b2), ``reset_core`` at seed 2 at the fast grade in the four-state
simulator fails with the signed-off bench ("s_axis_tready is 1 while core_rst_n is low
(core_rst_n fell at 19701.056 ns ...)") and passes with the repaired one, as seeds 3 and 10 do.

Mutants and coverage
--------------------

A partial sign-off of release 1.5 with the repaired testbench, with an output folder of its own
(``signoff run signoff/totana_psx.toml --only design,bench,coverage,mutants --out
build/signoff-031``):

.. code-block:: text

   PASS  design       14 of 14 items passed, 28 s
   PASS  bench        20 of 20 items passed, 508 s
   PASS  coverage     3 of 3 items passed, 566 s
   PASS  mutants      2 of 2 items passed, 884 s
           note: survivor 16 (all): rtl/reset_sync.sv:28: g_lane[0].u_rx_lane.u_core_pin_reset.stage2_q stuck at 0
           note: survivor 18 (all): rtl/clock_gate.sv:10: ... inverted at pin CLK of u_tx_fifo_mem.u_write0_gate.u_icg
           note: survivor 90 (control): rtl/rx_lane.sv:96: 'store_q[waddr] <= rx_data_q' stuck at 1, ... g_lane[1].u_rx_lane.store_q
           note: survivor 91 (control): rtl/rx_lane.sv:113: g_lane[1].u_rx_lane.u_rd_ctrl.u_phase.rst stuck at 0
   figures: bench_tx_beats_per_9_cycles=5 bench_rx_beats_per_9_cycles=5.001 bench_train_response_ns=24.494
   SIGNOFF PARTIAL totana_psx (not signed off): 4 passed; not run: lock, gatesim, size, equiv, ...

   mutants/all       93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   mutants/control   90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   coverage/lines    98.411 % (at least 90), 1486 of 1510 covered
   coverage/branches 98.151 % (at least 90), 690 of 703 covered

Against release 1.5's own sign-off (run 030: 26 of 30 and 16 of 20, eight survivors) the four
survivors of release 1.5's changed RTL are caught at the top level, and release 1.4's four remain,
argued in the verification document. The twelve runs and the extra one each take under a second
in Verilator.

Fixed-revision checks on release 1.5
------------------------------------

The registers run with ``+revision=3`` on release 1.5's RTL, seed 1, fast grade, four-state
simulator, fails as it should (25 errors, one of each kind shown):

.. code-block:: text

   ERROR ID reads 50531901, expected 50531903 at revision 3
   ERROR acknowledgement 10ff000050531901, expected tag 15 register 15 write 0 timeout 0 value 50531903 mask ffffffff
   ERROR IDLE_LEVEL 7: FIFO topped up to 7 beats with the reads stopped, 15 expected
   ERROR IDLE_LEVEL 4: 134 underflow filler beats between packets
   ERROR IDLE_LEVEL 0: no idle beat between packets
   ERROR IDLE_LEVEL 0 with no packets: 63 underflow filler beats
   ERROR TX_UNDERFLOW after traffic at IDLE_LEVEL 0: register 12 reads 000000ff, expected 00000051 (mask 000000ff)

Every value from 0 to 7 fails its top-up, 0 to 4 also send filler, and 5 to 7 never ran dry. The
unit benches give the same split: ``make unit`` on release 1.5 gives "480 passed, 0 failed, 144
listed misses (idle_level0 ... idle_level7 tx_stop_full)", and ``make eco-unit`` on the patched
copy at revision 3 gives "608 passed, 0 failed, 16 listed misses (tx_stop_full)".

Metal-only change, estimated
----------------------------

``make eco-estimate`` connects seven spares of ``spare_g03_2`` and ``spare_g04_2`` on the routed
database and times the change on wires estimated from placement, at 800 ps:

.. code-block:: text

   moved _43412_/A to eco_idle_level_3_n
   moved _48508_/A2 to eco_idle_level_3_n
   before u_ingress.read_value_q[1]$_DFF_P_/D setup 188.0 ps hold 119.2 ps
   after u_ingress.read_value_q[1]$_DFF_P_/D setup 83.7 ps hold 141.7 ps
   through eco_idle_level_3_n max: slack 199.0 ps, from u_ingress.idle_level_q[5]$_DFFE_PP_/QN to u_distributor.level_mark_enter_q[3]$_DFF_P_/D
   through eco_id_read_value_1 max: slack 83.7 ps, from u_ingress.head_data_q[104]$_DFFE_PP_/QN to u_ingress.read_value_q[1]$_DFF_P_/D
   free in spare_g03_2: aoi22_0 buf_0 buf_1 inv_1 nand2_2 nor2_0 nor2_1 sdfh_0 sdfh_1 tx_sdfh_0 tx_sdfh_1
   free in spare_g04_2: aoi22_0 buf_0 buf_1 inv_0 inv_1 nand2_2 sdfh_0 sdfh_1

Clearing bit 0 as well (version 2) gave +20.7 ps on ``read_value_q[0]`` in the same estimate, so
the version is 3. ``runs/031-eco-spares.png`` marks the two groups (red and orange) and the
registers that they join (blue and green).

``scripts/gds_layers`` on release 1.5's GDS against a copy with one NAND2 moved by 54 nm:

.. code-block:: text

   gds_layers: 13 of 43 layers differ: well, fin, Gate, GCut, Active, Nselect, Pselect, LIG, LISD, V0, M1, SDT, BOUNDARY
   gds_layers: FAIL, a layer outside the allowed list differs

and against itself "0 of 43 layers differ" and PASS.

CI
--

``make ci`` on a fresh clone of commit 956647c with an empty ``HOME`` (``.ci/run``): "ci: 10 passed,
0 failed" in 2,025 s, the seed regression's slice (seeds 2 and 3, 104 runs) taking 271 s and the
unit benches 731 s. The commits after it change documents, run records and the two estimate
scripts, whose outputs are byte for byte the same. ``make seeds`` on the final commit passed 1,248
of 1,248 again (877 s on three CPUs).

Found and not fixed
-------------------

The repair found two errata of both revisions, now in the interface document (Revisions): a
transmit FIFO clock that stops with the resets high (a frame beat in the 64th slot behind a
stopped ``tx_clk`` overwrites the due beat; a beat written just before ``core_clk`` stops is read
before the memory takes it), shown by the unit bench ``tx_stop_full``, a listed miss; and skewed
lanes that stop inside a frame, where the leading lane's elastic buffer overflows once lead and
stop pass 28 words, before the lost-lane window runs out.

Not run: the metal-only change itself (routing, extraction, its sign-off and GDS comparison),
and a whole sign-off, since the RTL and the layout did not change.
