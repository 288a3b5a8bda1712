# Totana-PSX

Totana-PSX is one port engine of a display and camera interface tester: a four-lane packet stream
expander and training engine. It takes packet templates, training patterns and configuration
packets from the tester fabric on a 128-bit AXI4-Stream, sends packets with a Hamming-protected
header and a CRC-16 on four scrambled 32-bit transmit lanes, checks what the device sends back on
four return lanes with their own recovered clocks, and adapts equalization patterns to the
device's feedback in training mode. It is one flat block, `totana_psx`, in ASAP7 at 1.125 GHz
(SS, 0.63 V, 100 C), with ten SRAM macros and six asynchronous clocks.

![Routed layout](doc/layout.png)

The block is **not signed off**. On the release rebuild (run 011) the sign-off command gives
SIGNOFF PASS with its release bars, and every project check passes except one: in the four-state reset simulation of the routed netlist,
`m_axis_tvalid`, `m_axis_tdata` and the four transmit lanes stay unknown, because the registers of
the two-clock FIFO handshakes have no reset. Five forms of a power-up clear were model-checked and
each fails, so the design is unchanged and the item stays in `signoff/pending` (design review F6).

The outline is fixed at RTL freeze: die 321.84 x 80.46 um (4:1), core 317.52 x 76.14 um. Any later
RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Every figure comes from run 010, the clean rebuild of commit 8dd4ebe (record in
`runs/010-clean-rebuild.rst`), and was measured again, equal to the last digit, by run 011, the
release rebuild of commit 6017b44 (`runs/011-release.rst`). Setup and hold are the worst over
each clock's paths on the sign-off command's extraction where the row names it, and otherwise on
the flow's final timing report (`build/route/reports/final_timing.txt`, on the router's
extraction, within a few ps of sign-off). The port budget rows come from
`build/route/reports/port_budgets.txt`, which `flow/final.tcl` writes (in run 011; for run 010
the same figures came from that script run afterwards on run 010's routed database).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, worst of all clocks, func SS | >= 0 (3% uncertainty, 5% OCV) | +67.0 ps | sign-off |
| Hold, worst of all clocks, FF (func and shift) | >= 0 (8 ps uncertainty) | +8.6 ps | sign-off |
| Setup / hold, core_clk, func | >= 0 | SS +64.0 / +33.6 ps, FF +230.6 / +9.9 ps | final report |
| Setup / hold, tx_clk, func | >= 0 | SS +640.8 / +50.7 ps, FF +791.2 / +13.3 ps | final report |
| Setup / hold, rx_clk0 to rx_clk3, func | >= 0 | SS at least +739.2 / +31.9 ps, FF at least +830.6 / +9.2 ps | final report |
| Setup / hold, shift (200 MHz), all clocks | >= 0 | SS at least +3503.6 / +31.9 ps, FF at least +3692.9 / +9.2 ps | final report |
| Host inputs, 400 ps input delay | >= 0 | setup +64.0 ps, hold +53.3 ps at SS | port budgets |
| Host outputs, 400 ps output delay | >= 0 | setup +163.5 ps, hold +106.2 ps at SS | port budgets |
| Transmit lanes, 640 ps output delay | >= 0 | setup +640.8 ps, hold +102.0 ps at SS | port budgets |
| Return lanes, 640 ps input delay | >= 0 | setup at least +739.2 ps, hold at least +31.9 ps at SS | port budgets |
| Insertion delay, SS / FF | 350 ps | core_clk 263.1 / 153.4 ps, tx_clk 135.8 / 81.5 ps, rx clocks at most 117.1 / 67.7 ps | `scripts/clock_tree` |
| Skew, SS / FF | 80 ps | core_clk 15.3 / 12.5 ps, tx_clk 17.2 / 11.9 ps, rx clocks at most 3.7 / 3.0 ps | `scripts/clock_tree` |
| Gray buses, worst delay / spread | 700 ps / 120 ps | all 11 pass; worst 184.0 ps (elastic buffer 2 write pointer) and 81.4 ps (transmit FIFO write pointer), SS | `scripts/gray_buses` |
| SLVT share | 35% of cells | 1.5% of 54,112 cells | `scripts/slvt_share` |
| Starting utilization | 52% | 52.4% (59.4% routed) | `scripts/slvt_share` |
| Static IR drop, SRAMs at 1.5 mW | 3% per rail | VDD 2.13%, VSS 2.75% (estimate: typical-only SRAM views) | sign-off |
| Instances after scan insertion | about 50,000 | 50,495 (`DESKEW_DEPTH` 25) | `make count-cells` |
| Transmit beats per 9 core cycles | >= 5 | 5.000 | sign-off bench |
| Receive beats per 9 core cycles | >= 5 | 5.001 | sign-off bench |
| Training response | <= 36 ns | 25.9 ns | sign-off bench |
| Die area (outline) | <= 25,940 um2, 4:1 | 25,895 um2, 321.84 x 80.46 um | sign-off |
| Router violations, DRC beyond stock | 0 | 0, 0 | sign-off |
| LVS (opens, shorts, ports) | 0 | 0 opens of 55,059 nets, 0 shorts | sign-off |
| Power at TT, sustained workload | - | 83.1 mW (estimate: typical-only SRAM views) | sign-off |
| Coverage, mutants | 90%, 85% / 70% | 98.5% lines, 98.2% branches; 100% of the draw, 80% of the control draw | sign-off |
| Scan shift, 16 chains | all | 16 of 16 | `make scan-shift` |
| Four-state reset simulation of the netlist | no control output unknown | FAIL: 7 of 18 rows unknown | `make xcheck` |
| Hand-off views | SDC alone, abstract, models against the block | all pass; models within 0.51 ps | `make handoff-checks` |
| Verdict | SIGNOFF PASS and every own check | SIGNOFF PASS (release bars); not signed off, netlist reset check open | |

## Release 1.0

Release 1.0 is commit 6017b44. A fresh clone of it with an empty `build/` rebuilt the block in
run 011: `make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS (30 checks, the record check
comparing every figure with run 010), and `make handoff handoff-checks` passed. The chip team
receives from that build the GDS, LEF, Liberty at SS and FF, netlist, SPEF, the SDC of each mode
and the pin order (`build/handoff/`, described in `doc/integration.rst`); the LEF and models are
also committed in `views/`. Every exit criterion holds on that rebuild: the Gray buses bus by bus
on the extracted database, both throughputs and the 25.9 ns training response in simulation, and
skew and insertion per domain at both corners.

What is open at the release: the block is not signed off, because the four-state reset
simulation of the netlist leaves `m_axis_tvalid`, `m_axis_tdata` and the lanes unknown (listed in
`signoff/pending` with its figure and cause). Figures that rest on the SRAMs' typical-only views
are estimates.

## Status

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review table
(`doc/design_review.rst`), the training handshake models and the FIFO restart model
(`make model`), the full RTL with all ten macros, the testbench (eleven runs) and the unit
benches, both constraint modes, the layout from synthesis to GDS on the fixed outline, and the
hand-off views with their checks (`make handoff-checks`).

Open: the four-state reset check of the netlist (above); four mutants of the control draw that
the top-level testbench does not kill (two are killed by the FIFO unit benches, two are shown
unobservable at the ports; `doc/verification.rst`); hold margin at FF is 8.6 ps; every figure
that rests on the SRAMs' typical-only views is an estimate.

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
