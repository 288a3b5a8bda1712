# Totana-PSX

Totana-PSX is one port engine of a display and camera interface tester: a four-lane packet stream
expander and training engine. It takes packet templates, training patterns and configuration
packets from the tester fabric on a 128-bit AXI4-Stream, sends packets with a Hamming-protected
header and a CRC-16 on four scrambled 32-bit transmit lanes, checks what the device sends back on
four return lanes with their own recovered clocks, and adapts equalization patterns to the
device's feedback in training mode. It is one flat block, `totana_psx`, in ASAP7 at 1.25 GHz
(SS, 0.63 V, 100 C), with ten SRAM macros and six asynchronous clocks, and the same layout serves
the standard grade at 1.125 GHz.

![Routed layout](doc/layout.png)

The block is signed off as release 1.7, commit 752e381: revision 4 (`ID` 0x50531904), a
metal-only change of release 1.6 at the 1.25 GHz grade, on release 1.4's die, pins and supply
straps. It mends the lane enables after configuration packets that time out while `tx_clk` is
stopped, on 16 of release 1.6's spare gates, with every cell in its place. On its release rebuild
(run 035) the sign-off command gives SIGNOFF PASS with its release bars at the grade's clocks,
the period, power and die area goals among its checks, and every project check passes; the
standard grade's partial run passes on the same layout. `signoff/pending` is empty. Open items
are listed under Status.

The outline stays release 1.4's, frozen: die 308.88 x 77.22 um (4:1), core 304.56 x 72.90 um.
Release 1.7 also keeps release 1.6's cells and places. Any later RTL change needs a reason from a
report, a review or a failing test.

## Targets and results

The table gives the 1.25 GHz grade, at which the layout is built. Every figure comes from run 035,
the release rebuild of commit 752e381 (`runs/035-release.rst`), whose routed DEF is that of run
034 (`runs/034-revision-4.rst`) to the byte; the census and port budget rows were taken on that
layout. Setup and hold are the worst over each clock's paths on the sign-off command's extraction
where the row names it, and otherwise on the census (`make census`, the router's extraction). The
port budget rows come from `build/route/reports/port_budgets.txt`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock periods | core_clk 0.8 ns, tx_clk 1.44 ns, rx_clk0 to 3 1.43957 ns (goals) | as the goals | sign-off goals |
| Die area (outline) | <= 25,940 um2, 4:1; goal 23,851.8 um2 | 23,851.7 um2, 308.88 x 77.22 um, release 1.4's | sign-off |
| Boundary against release 1.6 | every cell in its place (base layers), ports, pins, pin order, outline kept | 0 changes in each; LEF equal to release 1.6's and 1.4's | sign-off frozen, `views/` |
| Starting utilization | 52%, within one point | 52.7% (62.7% routed) | `scripts/slvt_share` |
| Power at TT, sustained workload at the grade's clocks | <= 62.7 mW | 52.4 mW (estimate: typical-only SRAM views) | sign-off |
| Setup, worst of all clocks, func SS | >= 0 (5% OCV) | +66.5 ps (`s_axis_tdata[120]` into `u_ingress.head_config_q`) | sign-off |
| Hold, worst of all clocks, FF (func and shift) | >= 0 (8 ps uncertainty) | +9.0 ps func and shift (`u_pattern_mem.addr_q[7]` into an SRAM's address pin, on its typical view) | sign-off |
| Setup / hold, core_clk, func | >= 0 (26.7 ps uncertainty) | SS +57.8 / +28.6 ps, FF +212.5 / +11.1 ps | census |
| Setup, tx_clk / rx clocks, func SS | >= 0 (48 ps uncertainty) | +315.8 ps / at least +572.1 ps | census |
| Endpoints within 5% of their period, SS | none asked | 0 | census |
| Clock gate enables, setup / hold | >= 0 | +122.9 ps at SS / +66.6 ps at FF, 980 gates | `scripts/gate_enables` |
| Host inputs, 400 ps input delay | >= 0 | setup +60.5 ps, hold +52.6 ps at SS | port budgets |
| Host outputs, 400 ps output delay | >= 0 | setup +102.6 ps, hold +88.4 ps at SS | port budgets |
| Transmit lanes, 640 ps output delay | >= 0 | setup +319.8 ps, hold +80.8 ps at SS | port budgets |
| Return lanes, 640 ps input delay | >= 0 | setup at least +573.9 ps, hold at least +41.8 ps at SS | port budgets |
| Insertion delay, SS / FF | 350 ps | core_clk 254.1 / 155.5 ps, tx_clk 173.2 / 99.7 ps, rx clocks at most 167.6 / 98.0 ps | `scripts/clock_tree` |
| Skew, SS / FF | 80 ps | core_clk 34.0 / 25.8 ps, tx_clk 15.7 / 7.3 ps, rx clocks at most 14.2 / 8.5 ps | `scripts/clock_tree` |
| Gray buses, worst delay / spread | 700 ps / 120 ps (crossings bounded at 500 ps) | all 21 pass; worst 243.8 ps (elastic buffer 3 reader phase) and 65.4 ps (elastic buffer 1 write pointer), SS | `scripts/gray_buses` |
| SLVT share | 35% of cells | 2.8% of 44,815 cells | `scripts/slvt_share` |
| Static IR drop, SRAMs at 1.5 mW | 3% per rail | VDD 2.02%, VSS 1.81% (estimate) | sign-off |
| Transmit / receive beats per 9 core cycles | >= 5 | 5.000 / 5.001 at the grade's clocks | sign-off bench |
| Training response | <= 36 ns | 24.5 ns at the grade's clocks | sign-off bench |
| Router violations, DRC beyond stock | 0 | 0, 0 | sign-off |
| Coverage, mutants | 90%, 85% / 70% | 98.3% lines, 97.7% branches; 90% of the draw (27 of 30), 90% of the control draw (18 of 20) | sign-off |
| Scan shift, 16 chains | all | 16 of 16 | `make scan-shift` |
| Four-state reset simulation, RTL and netlist | no control output unknown | 18 of 18 rows pass | `make xcheck` |
| Hand-off views | SDC alone (both grades), abstract, models against the block | all pass; models within 0.85 ps (run 035) | `make handoff-checks` |
| Verdict | SIGNOFF PASS and every own check | SIGNOFF PASS (release bars, 31 checks) and every project check (run 035) | |

The standard grade on the same layout (run 035, `make signoff-standard`, a partial run of the
design, bench and timing checks by design): setup +155.4 ps at SS and +306.3 ps at FF, hold +9.0 ps
func and shift at FF, 5.000 and 5.001 beats per nine cycles, a training response of 25.981 ns, and
the project's Gray bus, clock tree and gate enable checks passing at the standard constraints.

The specification's power target has no figure of its own; 62.7 mW is the block's own target
since release 1.3, a goal on `power_mw` in `signoff/block.toml`, which both grades' configurations
include, and the die area goal there holds the derivative's outline.

## Release 1.7

Release 1.7 is commit 752e381, revision 4 of the block (`ID` 0x50531904), a metal-only change
of release 1.6 at both speed grades. The commits after it change documents and run records
only.

Why. Release 1.6 mended the lane enables after a core reset, but their cause remained in a second
case. Each configuration packet flipped the update toggle that tells the transmit side to take
`TX_LANE_EN`, also when the previous flip had not been echoed. With `tx_clk` stopped and the
resets high, two packets (a `CTRL` write and any other access, each acknowledged with the timeout
bit) cancelled, and after the clock returned every lane kept the old enables, lane 0 carrying a
packet's header where `CTRL` switched it off, until the next configuration packet.

What changed:

- RTL (plan, Revision 4): `ingress` flips the toggle only once the previous flip has been
  echoed. Otherwise the flip is owed, in the register that held the stale echo flag, and made as
  soon as the echo arrives, so the transmit side takes the enables again after the last access.
  `ID` reads version 4. The normal case keeps release 1.6's timing cycle for cycle.
- The layout is release 1.6's routed database with the change made on 16 spare gates of four
  groups (`flow/eco.tcl`, the stage `4_eco`): 33 nets routed again, every cell, fill included, in
  its place. `make start` rebuilds release 1.6 from its commit, and the sign-off's frozen check
  holds base layers, ports, pins, pin order and outline to its routed DEF (0 changes). `make
  route FINAL_SOURCE=3_detail_route` still builds this RTL's own full layout from the flow's
  stages, which is not signed off. `scripts/spare_list` leaves the gates taken out of the list
  (`views/spare_cells.txt`, 332 spares), and the layout picture marks them.
- The interface document: revision 4's row and the erratum of revisions 1 and 3 (Revisions), the
  confirmation of an access and the edge from which the lanes follow a value acknowledged with the
  timeout bit while `tx_clk` was stopped (Ordering), and the outcome of a recovered clock that
  stops right after a frame's marker, by stop length (Receiving).
- The testbench runs at `+revision=4` by default, and `ordering` ends with one to four
  configuration packets while `tx_clk` is stopped, one a `CTRL` write, and checks that the lanes
  follow `CTRL` from the fourth edge after the clock returns (verification document, Lane enables
  applied while tx_clk is stopped). The unit benches run at `UNIT_REVISION=4`, with the new entry
  `ingress_toggle_owed`.

How it was checked. The RTL diff had a fresh review from the interface document, by a reader who
had written none of it (design review, Review of revision 4: two minor findings, both taken). The
new case fails on release 1.6's RTL at every seed with an even count of packets, and the new unit
entry in 16 of 16 runs; both pass on revision 4. The sign-off's equivalence and RTL checks prove
the changed netlist against the synthesized RTL and the RTL itself. Run 034 made the change and
wrote the sign-off record; a fresh clone of 752e381 with an empty `build/` and an empty `HOME`
rebuilt it in run 035, where `make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS and `make
handoff handoff-checks` passed. Against release 1.6's GDS only the layers V1 to M7 differ there
(`scripts/gds_layers`, run by hand). The seed regression on revision 4 passed 416 of 416 runs at seeds
1 to 8 and 832 of 832 at seeds 9 to 24 (run 034), both grades and both simulators. `make ci` on
a fresh clone of 752e381 with an empty `HOME` passed 10 of 10 in 56 minutes (run 035). The chip
team receives from that build the GDS, LEF, Liberty at SS and FF, netlist, SPEF, the SDC of each
mode for each grade and the pin order (`build/handoff/`, described in `doc/integration.rst`,
Changes in release 1.7).

The metal-only change planned for the idle level of release 1.5 (`eco/`, `flow/eco_survey.tcl`,
`flow/eco_idle_level.tcl`, `tools/eco.mk`) is not needed by this layout. It stays in the tree
outside the build and CI, and runs at commit 9a9ca88 (`make eco-rtl`, `eco-unit`, `eco-seeds`,
`eco-estimate`, `eco-picture` there), on release 1.5's routed database. Its GDS comparison,
`scripts/gds_layers`, runs by hand with the kit's Python (`$PYTHON_EXE`) and compared release
1.7 with release 1.6 in run 035.

## Release 1.6

Release 1.6 is commit ae41d01, revision 3 of the block (`ID` 0x50531903), at both speed grades on
release 1.4's die, pins and supply straps. The commits after it change documents and run records,
and add the unit entry `ingress_room_echo`; the RTL, constraints, scripts and testbench are
ae41d01's.

Why. Release 1.5 broke three rules of the interface document at its ports. After a core reset the
transmit lanes kept the `TX_LANE_EN` from before it when an even number of configuration packets
had come since the previous reset. A template that waited for ring space while nothing drained
(in training mode, or behind a transmit reset) had no timed exit, nor did a configuration packet
behind it, so the write that ends training mode could never be applied. And a held configuration
packet could wait twice `DRAIN_TIMEOUT`. Release 1.5 also carried the idle level erratum: below 8
the transmit FIFO can run dry between frames.

What changed:

- RTL (plan, Revision 3): the transmit lanes reload their copy of the enables and its echo while
  the core's reset is seen on `tx_clk`; a template that waits for room is refused with host error
  cause 4 when a held configuration packet behind it times out, or after the rings have been
  unable to drain for `DRAIN_TIMEOUT` core cycles; a held configuration packet's wait is one count
  from its acceptance, across the drain and the echo, against a sticky compare that a write of
  `DRAIN_TIMEOUT` within the wait cannot skip; `IDLE_LEVEL` 0 to 7 act as 8 to 15; `ID` reads
  version 3. Synthesis adds 19 registers.
- A new layout from the same scripts and settings as release 1.5, on release 1.4's outline, pins
  and pin order, which the frozen check holds to release 1.4's routed DEF. The spare cells could
  not carry the repairs of the waits (plan, Revision 3), so the metal-only change planned for the
  idle level alone was not made. Its patch and scripts (`eco/`, `flow/eco_survey.tcl`,
  `flow/eco_idle_level.tcl`, `scripts/gds_layers`, `tools/eco.mk`) stay in the tree outside the
  build and CI, and run at commit 9a9ca88 (`make eco-rtl`, `eco-unit`, `eco-seeds`,
  `eco-estimate`, `eco-picture` there), on release 1.5's routed database.
- The interface document: revision 3's rules and the errata of revision 1 (Revisions), the timed
  exit of a template (Capacity and backpressure, Ordering, and the table of timed exits under
  Training), host error cause 4 (Status records), the lane enables after a core reset (Transmit
  lanes under resets), what `s_axis` takes beyond the rings, the outcome of a recovered
  clock that stops after a marker, and nineteen behaviours that it had left open.
- The testbench (verification document, Lane enables, refused templates and held packets):
  `+revision=3` by default, and three cases inside the existing runs, each seen failing on
  release 1.5's RTL: `reset_core` begins with three core resets with lane 2 off
  (both clocks running, `core_clk` stopped inside the reset, `tx_clk` stopped under its reset) and
  checks the edges at which the lanes take the reset value; `ordering` fills the descriptor ring
  with 140 templates and the body ring with 512 beats in training mode and checks the refused
  templates, their host errors and the held packet's acknowledgement; `reset_tx_stopped` fills
  the body ring under a transmit reset and holds two configuration packets there, one of them a
  write of `DRAIN_TIMEOUT`. Every timed-out acknowledgement is held to `DRAIN_TIMEOUT` + 16 core
  cycles of its take.
- The unit benches follow revision 3: `UNIT_REVISION` defaults to 3, revision 1 keeps its errata
  as listed misses, and the new entries `ingress_room_held`, `ingress_room_stuck`,
  `ingress_room_wait`, `ingress_room_echo`, `tx_lane_enables` and `tx_lane_enables_stop` check the
  refusal, the one wait, the stale echo and the lane enables at ratios from 1:2 to 2:1 at the
  units' ports.
- The testbench repairs made after release 1.5 are part of this release (verification document,
  Repairs after release 1.5): every `TRAIN_PATTERN` value is kept until its last frame has left
  the pins; frames after a STOP are counted from its stopped record or acknowledgement; reset pins
  change 20 ps away from every clock's edges; the lane fault run overflows every lane's elastic
  buffer; and new stimulus reaches `m_axis` stalled with the status queue full, each lane's deskew
  store filled to its last word, a full receive check queue, and `s_axis_tready` while a
  configuration packet waits. `make seeds` runs every top-level run at seeds 1 to 24, at both
  grades' clocks, in both simulators.

How it was checked. The RTL diff had a fresh review from the interface document and the plan
alone, by a reader who had written none of it (design review, Review of revision 3). Its serious
finding, a template with room refused once the stuck count had run out, had also been found by the
unit bench `ingress_room_stuck` and by the new top-level cases. It was fixed, and so was a
moderate one, a stale echo that confirmed an access without the timeout bit; the minor findings
went into the interface document. Every new case and unit entry failed on release 1.5's RTL and
passes on revision 3's. Run 032 laid out revision 3 and wrote the sign-off record. A fresh clone of ae41d01 with an empty
`build/` and an empty `HOME` rebuilt the block in run 033: `make signoff SIGNOFF_FLAGS=--release`
gave SIGNOFF PASS (31 checks, the record check 18 of 18 against run 032), every project check
and the standard grade's partial run passed, and `make handoff handoff-checks` passed. The seed
regression on revision 3 passed 416 of 416 runs at seeds 1 to 8, both grades and both simulators.
`make ci` on a fresh clone with an empty `HOME` passed 10 of 10 in 47 minutes. The chip team
receives from that build the GDS, LEF, Liberty at SS and FF, netlist, SPEF, the SDC of each mode for each grade and the pin order
(`build/handoff/`, described in `doc/integration.rst`, Changes in release 1.6). Releases 1.5, 1.4,
1.3, 1.2, 1.1 and 1.0 stay rebuildable from their commits.

## Release 1.5

Release 1.5 is commit 25ade70, the 1.25 GHz speed grade: `core_clk` at 800 ps, `tx_clk` at
1,440 ps and the recovered clocks at 1,439.57 ps (694.44 MHz + 300 ppm), 10% faster than the
standard grade, on release 1.4's die, pins and supply straps. The same layout also serves the standard grade.

Why. Testers of faster devices need every clock 10% faster. Timed at the grade's clocks, release
1.4 failed 151 `core_clk` endpoints at SS by up to 53.3 ps, in twelve classes (run 025).

What changed:

- RTL, one commit a class of run 025, each with a unit bench that fails on a fault planted in the
  change (`doc/verification.rst`, Unit testbenches of the grade's RTL changes): the ingress
  counters in 16-bit halves with a registered carry, the drain wait as a registered flag, the
  host input paths computed for both kinds of beat; the deskew's `in_ready` from registered
  occupancy flags and a flush register in each lane; the receive CRC's padding a step a cycle;
  the expander's CRC term a stage later with one-hot tail flags; the status queue's next state
  for both values of `m_axis_tready`; the trainer's feedback frame in two cycles; the
  distributor's idle decision through a prefix-XOR decode and a registered mark. Packets, receive
  reports and the training response each take one core cycle more (integration notes, Changes in
  release 1.5).
- The clock trees are built from each clock's port by the tree builder, which balances the
  registers behind the gates itself, in place of release 1.4's own trunk: `core_clk` skew 34.5 ps
  and insertion 258.8 ps at SS, against 47.4 and 301.1 ps (run 027 and 028).
- The constraints hold both grades' periods in `constraints/grades.sdc`, and the standard grade's
  files in `constraints/standard/` name it. At the fast grade every crossing is bounded at 500 ps.
- The sign-off configuration carries goals on the six periods, seen failing on release 1.4's
  build (run 027); `design.json` and every bench run take the grade's clocks; the frozen start is
  release 1.4's routed DEF, whose ports, pins, pin order and outline are kept. The standard grade
  has its own configuration (`signoff/standard_grade.toml`), run by `make signoff-standard` on the
  same layout: the design, bench and timing checks, and the project's clock, crossing and gate
  enable checks at the standard constraints.
- The testbench takes the lane clock periods from `+tx_period_ns` and `+rx_period_ns`, and every
  wait and bound it derives from them follows (run 026); `make bench-clocks` runs it at any
  clocks in the four-state simulator.
- The lane fault run of the sign-off took seed 6 in place of seed 1: with the grade's timing,
  seed 1 no longer drove an elastic buffer to overflow, and a mutant of its restart survived. The
  repaired bench overflows every buffer at any seed and is back on seed 1 (above).

How it was checked. The RTL changes had a fresh review from the interface document, the plan and
the diff alone (design review, Review of the grade's RTL changes, R1 to R5: nothing serious), and
the training handshake model was extended to the held feedback frame (`model/murphi/README.rst`).
Run 028 laid out and signed off the grade; run 029 rebuilt it from a fresh clone with an empty
`build/` and wrote the record. A fresh clone of 25ade70 with an empty `build/` rebuilt the block
in run 030: `make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS, every project check and the
standard grade's partial run passed, and `make handoff handoff-checks` passed. `make ci` on a
fresh clone with an empty `HOME` passed 9 of 9. The chip team receives from that build the GDS,
LEF, Liberty at SS and FF, netlist, SPEF, the SDC of each mode for each grade and the pin order
(`build/handoff/`, described in `doc/integration.rst`). Releases 1.4, 1.3, 1.2, 1.1 and 1.0 stay
rebuildable from their commits.

## Release 1.4

Release 1.4 is commit c5390b2. It recovers area for the chip: the same RTL, ports, pin order
and port budgets as release 1.3, laid out on a smaller 4:1 outline that the gated netlist fills
to the specification's 52% at the start.

Why. The clock gates of release 1.3 took about 13,000 enable multiplexers out of the netlist, so
it started at only 47.4% of release 1.2's frozen core, about 2,100 um2 more than 52% needs.

What changed:

- The outline is derived from release 1.3's synthesized netlist (11,463.4 um2 of cells and
  macros): 270 rows by 5,640 sites, 304.56 x 72.90 um of core inside the same 2.16 um margin, a
  die of 308.88 x 77.22 um, exactly 4:1, and 2,043 um2 (7.9%) smaller. 269 rows would start at
  52.0%, but its width is not a whole number of M5 and M9 pitches, which engines stepped along the
  chip need (plan, Floorplan; design review D4).
- The floorplan script places the same regions by the same queries, and the pins by the same
  rule on the shorter edges: host pins 0.192 um apart, lane bundles 0.96 um, scan pins 1.60 um.
  The pin order file is unchanged; every pin moves (integration notes, Changes in release 1.4).
- The layout splits and centres the clock gates a second time after legal placement, which had
  left one clone 25.8 um from its registers and set every tap's latency (run 022). The
  `core_clk` insertion fell from 338.4 ps on the first try to 301.1 ps.
- The utilization checks hold the start to a point around 52% on both sides again; each failed
  on release 1.3's 47.4%.
- The flow's port budget report now lists the scan ports in shift mode.
- `make signoff` rebuilds release 1.3 by its own `make route` (nothing of earlier releases) and
  holds its routed DEF to runs 020 and 021; the frozen check keeps the ports and the pin order.

How it was checked. The derivative's Floorplan section was reviewed from the specification and
the plan alone (design review, Review of the release 1.4 floorplan: ten findings, none serious,
two moderate ones fixed in the layout and the integration notes). The RTL and the testbench are
release 1.3's. A fresh clone of c5390b2 with an empty `build/` rebuilt the block in run 024:
`make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS, every project check passed, and
`make handoff handoff-checks` passed. `make ci` on a fresh clone with an empty `HOME` passed
7 of 7. The chip team receives from that build the GDS, LEF, Liberty at SS and FF, netlist, SPEF,
the SDC of each mode and the pin order (`build/handoff/`, described in `doc/integration.rst`);
the LEF, the models and the list of spare cells are also committed in `views/`. Releases 1.3,
1.2, 1.1 and 1.0 stay rebuildable from their commits.

## Release 1.3

Release 1.3 is commit 3303999. It recovers power before the chip tapes out: clock gates where the
workload leaves registers and SRAMs idle, and spare cells for later metal-only changes, on a new
layout inside release 1.2's outline, macro places, pin order, pin shapes and port budgets. At the
ports the block behaves as release 1.2.

Why. Release 1.2 drew 83.6 mW at TT on the sign-off's workload (run 016), and almost nine tenths
of it went on clock edges: 35.2 mW in the SRAMs, whose views charge every clock edge whether the
macro is accessed or not, 16.7 mW in register clock pins and 9.0 mW in the clock tree (plan,
Power). Every register and SRAM saw every edge.

What changed, by the rows of the plan's gating plan:

- P1: each SRAM clock pin passes its own kit clock gate (`ICGx4` and up) in its memory wrapper,
  enabled by the registered access; the transmit FIFO macros gate their write and read clocks.
- P2: the wrappers' address, data and write enable registers load only with an access.
- P3: synthesis turns every register enable of 8 bits or more into a gate driving at most 32
  flops; the registers on port paths stay free, since the port budgets count from their mean
  clock arrival.
- P4 (enables for four banks that load every cycle while unused) was left out: 0.25 mW.
- Every gate takes `scan_en` as its test enable, so shift clocks every register and SRAM, and
  capture tests the enables. `scan_mode` stays unread.
- In the layout each gate moves to the middle of its registers after global placement, gates
  whose registers spread over 20 um are split by place, and every gate is sized for 45 ps of
  register clock slew before the trees are built again around it. The gates' clock pins are
  sinks of the same trees as the free registers.
- 348 spare cells in 28 groups (NAND2, NOR2, INV, BUF, AOI22, and scan flops on `core_clk` and
  `tx_clk`), inputs tied, listed in `views/spare_cells.txt`.
- The layout's timer reads copies of the kit's sequential views in which a gate held open by its
  test enable still passes the clock (`scripts/gate_liberty`), as the sign-off does.

How it was checked. The gating plan was reviewed from the specification and the plan alone while
the first layouts were tried, before the layout that was signed off (design review, Review of the
release 1.3 clock gating). The unit bench `mem` counts
the edges at every macro clock pin, and `primitives` holds the gate to a reference latch. The
locked top-level bench passes unchanged with the same figures. `make signoff` first rebuilds
release 1.2 from its commit, holds its routed DEF to run 016's byte for byte, and the sign-off's
frozen check keeps ports, pins, pin order and outline to it. The committed LEF is release 1.2's,
unchanged; the models are renewed. Runs 017 to 019 record the layout's steps.

A fresh clone of 3303999 with an empty `build/` rebuilt the block in run 021:
`make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS (31 checks, the frozen check against the
rebuilt release 1.2, the power goal and the record check comparing every figure with run 020 among
them), every project check passed, and `make handoff handoff-checks` passed. `make ci` on a fresh
clone of the same commit with an empty `HOME` passed 7 of 7, and `make model` passed. The chip
team receives from that build the GDS, LEF, Liberty at SS and FF, netlist, SPEF, the SDC of each
mode and the pin order (`build/handoff/`, described in `doc/integration.rst`); the LEF, the
models and the list of spare cells are also committed in `views/`. Releases 1.2, 1.1 and 1.0 stay
rebuildable from their commits.

## Release 1.2

Release 1.2 is commit f822f23. It closes four findings of the review of the FIFO reset rule,
which were the reasons for an RTL change after freeze (design review, Review of the FIFO reset
rule, N2, N5, N6 and N11):

- The FIFO restart had schedules of two clocks, a 7:4 pattern among them, that restarted for
  ever (N2). A side now acts only on views sampled since its own latest change (interface
  document, Two-clock FIFO resets, rule 5), and the restart model proves that both sides run
  within 70 cycles of the slower clock for any pattern of edges from 1:2 to 2:1, with resets,
  clock stops and power-up; the interface document states the bound. The model also bounds the
  words that a writer can write into a stale session (N6).
- Words from before a transmit reset left the lanes when a stopped `tx_clk` returned (N5). The
  lanes now carry the filler from the first `tx_clk` edge after `tx_rst_n` or `core_rst_n` falls,
  through one hold flop after the output registers, and the test `reset_tx_stopped` joins the
  sign-off runs.
- `TX_UNDERFLOW` could take a multi-bit jump of its Gray count across a transmit reset, and its
  value after each reset was unspecified (N11). The count now clears with the transmit side's
  FIFO pointer and the core takes it only while its side of the FIFO runs; the interface document
  gives its value after each reset.

The rule was model-checked first, reviewed again from the specification and the plan alone
(design review, Review of the release 1.2 restart rule), and then built. It was carried out as a
real block's late change: `make signoff` first rebuilds release 1.1 from its own commit and holds
its routed DEF to run 014's, then applies a scripted ECO stage (`flow/eco.tcl`, with the patch
from `scripts/eco_patch`, both in that commit) on that routed database. The stage adds 2,474 cells and removes 2,272,
moves and resizes no start cell, makes the 19 new flops scan flops in the nearest chain on the
nearest leaf of their clock tree, reroutes only the touched nets, and repairs only the new logic.
The sign-off's frozen check holds the result to its start (`signoff/frozen.toml`). Paths through
the new logic lose slack as expected; the worst setup path is release 1.1's, 2.0 ps lower because
its input budget counts from the mean clock arrival, which the new clock sinks moved (record of
run 015). At the ports the block behaves as release 1.1 except for the lanes under resets and
`TX_UNDERFLOW`.

A fresh clone of f822f23 with an empty `build/` rebuilt the block in run 016:
`make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS (31 checks, the frozen check against the
rebuilt release 1.1 and the record check comparing every figure with run 015 among them), every
project check passed, and `make handoff handoff-checks` passed. `make ci` on a fresh clone of the
same commit with an empty `HOME` passed 7 of 7. The chip team receives from that build the GDS, LEF, Liberty at SS and FF, netlist, SPEF, the
SDC of each mode and the pin order (`build/handoff/`, described in `doc/integration.rst`); the LEF
and models are also committed in `views/`. Figures that rest on the SRAMs' typical-only views are
estimates. Release 1.1 stays rebuildable from its commit, and it is the start of every release
1.2 build. Release 1.2 drew 83.6 mW on the sign-off's workload (run 016), and its figures are in
the records of runs 015 and 016; its routed DEF is the start that release 1.3's frozen check
holds the boundary to.

## Release 1.1

Release 1.1 is commit 7962f22, rebuilt in run 014 with SIGNOFF PASS and the release bars. It carries one functional change against release 1.0: both sides
of each two-clock FIFO now reset together, on their own reset and on the partner's pin, the reset
clears every register of the crossing, and the sides restart through an exchange of two-wire
phases in which no pointer value is an answer (interface document, Two-clock FIFO resets). The
reason is the four-state reset simulation of the netlist, which failed on release 1.0 because
the FIFO handshake registers had no reset (design review, F6). The rule was model-checked before
the RTL changed (`make model`), reviewed again, and tested in the FIFO unit benches and the
top-level bench; the block was implemented again on the frozen outline, floorplan and pin order
with the same constraint budgets. At the ports each reset alone behaves as before. `core_rst_n`
now also reaches a reset synchronizer in each return lane's and the transmit lanes' domain
(integration notes, Clocks and resets).

A fresh clone of 7962f22 with an empty `build/` rebuilt the block in run 014:
`make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS (30 checks, the record check comparing
every figure with run 013), every project check passed, and `make handoff handoff-checks` passed.
`make ci` on a fresh clone of the same commit with an empty `HOME` passed 7 of 7. The chip team
receives from that build the GDS, LEF, Liberty at SS and FF, netlist, SPEF, the SDC of each mode
and the pin order (`build/handoff/`, described in `doc/integration.rst`); the LEF and models are also committed in `views/`. Figures that rest
on the SRAMs' typical-only views are estimates.

## Release 1.0

Release 1.0 is commit 6017b44, rebuilt in run 011 (`runs/011-release.rst`) with SIGNOFF PASS and
the release bars, but not signed off: its four-state reset simulation of the netlist left
`m_axis_tvalid`, `m_axis_tdata` and the four transmit lanes unknown. Release 1.1 replaces it.

## Status

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review tables
(`doc/design_review.rst`), the training handshake models and the FIFO restart model
(`make model`), the full RTL with all ten macros and their clock gates, the testbench (twelve runs
and one extra) at both grades' clocks and the unit benches, both constraint modes at both grades,
the layout from synthesis to GDS on release 1.4's outline at 52.7% starting utilization with 980
clock gates and 348 spare cells, revision 4's metal-only change on 16 of them, the power and area
targets, and the hand-off views with their checks (`make handoff-checks`).

Open: five mutants of the sign-off draw survive at the release bars: four of release 1.4's, each
argued in the verification document and caught by a unit bench, and one in the core's copy of
`TX_UNDERFLOW`, caught only by the extra run `underflow_resets`, which the release bars do not
count. Three branches of `ingress` are not reached at the top level (verification document,
Lane enables, refused templates and held packets). The new top-level case makes one `CTRL` write
per stop of `tx_clk` and sends no frame across the change, and a stop under `tx_rst_n` with
packets held is not run (verification document, Lane enables applied while tx_clk is stopped).
Revision 4 keeps two errata of all revisions (interface document, Revisions): a transmit FIFO
clock that stops with the resets high, whose unit bench `tx_stop_full` stays a
listed miss, with the workaround of holding the clock's reset; and skewed lanes that stop inside a
frame. `make ci`'s flow and early checks take this RTL's own placement (`make place`), not the
signed-off metal change, which only `make signoff` builds. The row P4 of the gating plan (0.25 mW) was left out. The restart bench does not tell
release 1.1's rule from 1.2's at fixed ratios, so the absence of restart cycles rests on the model.
`scan_en` is held by case analysis in both modes, so its own edges at the gates and scan flops are
not timed; the integration notes state the tester's condition. Every figure that rests on the
SRAMs' typical-only views is an estimate, power and IR drop among them.

## Building and testing

The project needs the `signoff` command installed on the machine; it is the project's sign-off
and only its `SIGNOFF PASS` counts. The synthesis, layout, simulation and equivalence tools, and
which one runs each step, are described in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The landing checks (the test command): model self-test, generated cases, the bench, coverage and mutants through the sign-off command, the bench at both grades' clocks, a slice of the seed regression, unit benches, the flow through global placement with its checks and equivalence proof, and the early sign-off |
| `make place` | Synthesis to detailed placement, with a timing report and picture |
| `make route` | Release 1.6's rebuild and revision 4's metal-only change on it (`4_eco`) to GDS, with the spare cells' list and the picture with gates, spares and the gates taken marked; `FINAL_SOURCE=3_detail_route` takes this RTL's own full layout instead |
| `make start` | Release 1.6 rebuilt from its own commit, the routed database that the change starts from and that the sign-off holds every cell, place, port, pin, the pin order and the outline to |
| `make signoff` | Everything from a clean checkout to GDS, release 1.6's rebuild, the hand-off views, the sign-off command at the 1.25 GHz grade, the project's own checks (clock trees, Gray buses, SLVT share, gate enables, scan shift and four-state reset simulations), and the standard grade's partial run; `SIGNOFF_FLAGS=--record` or `--release` is passed to the 1.25 GHz grade's sign-off |
| `make signoff-standard` | The standard grade on the same layout: the sign-off's design, bench and timing checks with `signoff/standard_grade.toml` into `build/signoff-standard`, and the project's clock, crossing and gate enable checks at the standard constraints |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC by mode for each grade, and pin order in `build/handoff/` |
| `make handoff-checks` | The hand-off views alone: each SDC read in a session of its own, the abstract's pins, obstructions and straps, and the models against the block's timing |
| `make handoff-views` | Copies the built LEF, models and list of spare cells into `views/`, which the sign-off holds to every rebuild |
| `make unit` | The unit testbenches, at several seeds in both simulators |
| `make model` | The Murphi models of the training handshake and the FIFO restart model (outside CI) |
| `make census` | The routed database timed at the standard and the 1.25 GHz grade's clocks, with the failing paths by class and the logic at each port; `CENSUS_STAGE=2_global_route` judges the global-route database on estimated wires |
| `make bench-clocks` | Every run of the top-level bench in the four-state simulator at the clocks given in `BENCH_CLOCKS` |
| `make seeds` | Every top-level run at seeds 1 to 24 (`SEEDS`), at both grades' clocks, in both simulators, `SEED_JOBS` at a time on `SEED_CPUS` |

The kit's ASAP7 platform folder is taken from `ASAP7_PLATFORM`, which defaults to the installed
`/opt/orfs/flow/platforms/asap7`.

`make start`, `make route` and `make signoff` need a clone with its history: release 1.6 is taken
from commit ae41d01 (`git archive`) and routed in `build/start/src` by its own `make route`,
which needs nothing of earlier releases. Its routed DEF must hash as `flow/start.sha256` says
(runs 032 and 033). The layout and the project's timing checks read run-time
copies of the kit's sequential Liberty views from `build/lib` (`scripts/gate_liberty`).

`build/` is a working folder and is never committed.

## Documents

- `doc/interface.rst`: ports, registers, formats, training and resets, the specification to verify from
- `doc/plan.rst`: clocks, crossings, units, memories, sizes, the floorplan, clock gating and power (its tables in `doc/power_tables.rst`)
- `doc/design_review.rst`: review findings and what covers each
- `doc/verification.rst`: the testbench, its runs and the reference model
- `doc/integration.rst`: what the chip integrator receives
- `runs/`: the run table and a record of each run that decided something
