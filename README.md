# Totana-PSX

Totana-PSX is one port engine of a display and camera interface tester: a four-lane packet stream
expander and training engine. It takes packet templates, training patterns and configuration
packets from the tester fabric on a 128-bit AXI4-Stream, sends packets with a Hamming-protected
header and a CRC-16 on four scrambled 32-bit transmit lanes, checks what the device sends back on
four return lanes with their own recovered clocks, and adapts equalization patterns to the
device's feedback in training mode. It is one flat block, `totana_psx`, in ASAP7 at 1.125 GHz
(SS, 0.63 V, 100 C), with ten SRAM macros and six asynchronous clocks.

![Routed layout](doc/layout.png)

The block is signed off as release 1.1, commit 7962f22. On its release rebuild (run 014) the
sign-off command gives SIGNOFF PASS with its release bars, and every project check passes, the
four-state reset simulation of the routed netlist included. `signoff/pending` is empty. Open items
outside those checks remain: one failing test kept as a listed miss (a transmit reset while
`tx_clk` is stopped) and findings of the review of the FIFO reset rule, listed under Status.

The outline is fixed at RTL freeze: die 321.84 x 80.46 um (4:1), core 317.52 x 76.14 um. Any later
RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Every figure comes from run 013, the clean rebuild of commit 4ab5491 (record in
`runs/013-clean-rebuild.rst`), and was measured again, equal to the last digit, by run 014, the
release rebuild of commit 7962f22 (`runs/014-release.rst`), whose routed DEF is byte for byte
run 013's. Setup and hold are the worst over
each clock's paths on the sign-off command's extraction where the row names it, and otherwise on
the flow's final timing report (`build/route/reports/final_timing.txt`, on the router's
extraction, within a few ps of sign-off). The port budget rows come from
`build/route/reports/port_budgets.txt`, which `flow/final.tcl` writes.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, worst of all clocks, func SS | >= 0 (3% uncertainty, 5% OCV) | +41.6 ps | sign-off |
| Hold, worst of all clocks, FF (func and shift) | >= 0 (8 ps uncertainty) | +10.0 ps | sign-off |
| Setup / hold, core_clk, func | >= 0 | SS +39.1 / +34.9 ps, FF +214.9 / +11.2 ps | final report |
| Setup / hold, tx_clk, func | >= 0 | SS +713.5 / +51.1 ps, FF +820.8 / +13.8 ps | final report |
| Setup / hold, rx_clk0 to rx_clk3, func | >= 0 | SS at least +761.0 / +37.3 ps, FF at least +838.5 / +11.3 ps | final report |
| Setup / hold, shift (200 MHz), all clocks | >= 0 | SS at least +3393.1 / +34.9 ps, FF at least +3644.7 / +11.2 ps | final report |
| Host inputs, 400 ps input delay | >= 0 | setup +39.1 ps, hold +44.1 ps at SS | port budgets |
| Host outputs, 400 ps output delay | >= 0 | setup +158.4 ps, hold +122.3 ps at SS | port budgets |
| Transmit lanes, 640 ps output delay | >= 0 | setup +713.5 ps, hold +102.1 ps at SS | port budgets |
| Return lanes, 640 ps input delay | >= 0 | setup at least +761.0 ps, hold at least +37.3 ps at SS | port budgets |
| Insertion delay, SS / FF | 350 ps | core_clk 274.1 / 162.2 ps, tx_clk 125.8 / 73.8 ps, rx clocks at most 112.2 / 71.0 ps | `scripts/clock_tree` |
| Skew, SS / FF | 80 ps | core_clk 15.7 / 14.4 ps, tx_clk 9.4 / 5.1 ps, rx clocks at most 4.2 / 4.8 ps | `scripts/clock_tree` |
| Gray buses, worst delay / spread | 700 ps / 120 ps | all 21 pass (11 pointer and count buses, 10 restart phases); worst 234.0 ps (transmit FIFO reader phase) and 68.3 ps (elastic buffer 3 reader phase), SS | `scripts/gray_buses` |
| SLVT share | 35% of cells | 1.1% of 55,104 cells | `scripts/slvt_share` |
| Starting utilization | 52% | 52.5% (59.6% routed) | `scripts/slvt_share` |
| Static IR drop, SRAMs at 1.5 mW | 3% per rail | VDD 2.14%, VSS 1.85% (estimate: typical-only SRAM views) | sign-off |
| Instances after scan insertion | about 50,000 | 50,990 (`DESKEW_DEPTH` 25) | `make count-cells` |
| Transmit beats per 9 core cycles | >= 5 | 5.000 | sign-off bench |
| Receive beats per 9 core cycles | >= 5 | 5.001 | sign-off bench |
| Training response | <= 36 ns | 25.9 ns | sign-off bench |
| Die area (outline) | <= 25,940 um2, 4:1 | 25,895 um2, 321.84 x 80.46 um | sign-off |
| Router violations, DRC beyond stock | 0 | 0, 0 | sign-off |
| LVS (opens, shorts, ports) | 0 | 0 opens of 56,051 nets, 0 shorts | sign-off |
| Power at TT, sustained workload | - | 83.4 mW (estimate: typical-only SRAM views) | sign-off |
| Coverage, mutants | 90%, 85% / 70% | 98.7% lines, 98.0% branches; 93.3% of the draw (28 of 30), 85% of the control draw (17 of 20) | sign-off |
| Scan shift, 16 chains | all | 16 of 16 | `make scan-shift` |
| Four-state reset simulation, RTL and netlist | no control output unknown | 18 of 18 rows pass | `make xcheck` |
| Hand-off views | SDC alone, abstract, models against the block | all pass; models within 0.85 ps | `make handoff-checks` |
| Verdict | SIGNOFF PASS and every own check | SIGNOFF PASS (release bars) and every project check (run 014) | |

## Release 1.1

Release 1.1 is commit 7962f22. It carries one functional change against release 1.0: both sides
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
(`make model`), the full RTL with all ten macros, the testbench (eleven runs) and the unit
benches, both constraint modes, the layout from synthesis to GDS on the fixed outline, and the
hand-off views with their checks (`make handoff-checks`).

Open: the FIFO restart model finds schedules of two clocks at up to 2:1 in which the restart
exchange starts again and again, although both sides can always still come to run (design
review N2; none at equal speeds); three more findings of the review of the reset rule: three words from
before a transmit reset that leave the lanes when a stopped `tx_clk` returns, which the test
`+test=reset_tx_stopped` shows and which stays a listed miss outside the sign-off draw, an overflow
on a stale session that is excluded only by reasoning, and `TX_UNDERFLOW` under each reset alone
(N5, N6, N11); five mutants of the
sign-off draw survive the top-level testbench (three are killed by the unit benches, two are
equivalent at their use; `doc/verification.rst`); the ECO was carried out as a new implementation
on the frozen outline rather than as a patch on release 1.0's database; every figure that rests
on the SRAMs' typical-only views is an estimate.

## Building and testing

The project needs the `signoff` command installed on the machine; it is the project's sign-off
and only its `SIGNOFF PASS` counts. The synthesis, layout, simulation and equivalence tools, and
which one runs each step, are described in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The landing checks (the test command): model self-test, generated cases, the bench and mutants through the sign-off command, unit benches, the flow through global placement with its checks and equivalence proof, and the early sign-off |
| `make place` | Synthesis to detailed placement, with a timing report and picture |
| `make route` | Clock trees, routing, fill and GDS |
| `make signoff` | Everything from a clean checkout to GDS, the hand-off views, the sign-off command, and the project's own checks (clock trees, Gray buses, SLVT share, scan shift and four-state reset simulations); `SIGNOFF_FLAGS=--record` or `--release` is passed to the sign-off command |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC by mode and pin order in `build/handoff/` |
| `make handoff-checks` | The hand-off views alone: each SDC read in a session of its own, the abstract's pins, obstructions and straps, and the models against the block's timing |
| `make handoff-views` | Copies the built LEF and models into `views/`, which the sign-off holds to every rebuild |
| `make unit` | The unit testbenches, at several seeds in both simulators |
| `make model` | The Murphi models of the training handshake and the FIFO restart model (outside CI) |

The kit's ASAP7 platform folder is taken from `ASAP7_PLATFORM`, which defaults to the installed
`/opt/orfs/flow/platforms/asap7`.

`build/` is a working folder and is never committed.

## Documents

- `doc/interface.rst`: ports, registers, formats, training and resets, the specification to verify from
- `doc/plan.rst`: clocks, crossings, units, memories, sizes and the floorplan
- `doc/design_review.rst`: review findings and what covers each
- `doc/verification.rst`: the testbench, its runs and the reference model
- `doc/integration.rst`: what the chip integrator receives
- `runs/`: the run table and a record of each run that decided something
