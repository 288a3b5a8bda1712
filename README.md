# Totana-PSX

Totana-PSX is one port engine of a display and camera interface tester: a four-lane packet stream
expander and training engine. It takes packet templates, training patterns and configuration
packets from the tester fabric on a 128-bit AXI4-Stream, sends packets with a Hamming-protected
header and a CRC-16 on four scrambled 32-bit transmit lanes, checks what the device sends back on
four return lanes with their own recovered clocks, and adapts equalization patterns to the
device's feedback in training mode. It is one flat block, `totana_psx`, in ASAP7 at 1.125 GHz
(SS, 0.63 V, 100 C), with ten SRAM macros and six asynchronous clocks.

![Routed layout](doc/layout.png)

The block is **not signed off**. The sign-off command gives SIGNOFF PASS on the routed layout
(run 008), but one of the project's own checks fails: the four-state reset simulation of the
routed netlist leaves `m_axis_tvalid`, `m_axis_tdata` and the lanes unknown, because the
registers of the two-clock FIFO handshakes have no reset (see `signoff/pending`).

**RTL freeze** is declared at run 008: die 316.008 x 82.08 um, core 311.688 x 77.76 um, 52.0%
starting and 59.1% final utilization. Any later RTL change needs a reason from a report, a review
or a failing test.

## Targets and results

Figures come from the run named in each row (records in `runs/`, commit in the record).

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk, SS, setup / hold | 888.89 ps, 3% + 5% OCV | +51.6 ps / +30.5 ps | 008, commit d9b6ad1 |
| Hold, all clocks and modes, FF | >= 0 | +11.6 ps (func and shift) | 008 |
| Insertion delay per clock, SS / FF | 350 ps | core_clk 276.2 / 160.9 ps, tx_clk 152.4 / 91.1 ps, rx clocks at most 119.0 / 68.5 ps | 008 |
| Skew per clock, SS / FF | 80 ps | core_clk 16.2 / 14.8 ps, tx_clk 18.2 / 10.1 ps, rx clocks at most 2.7 / 2.4 ps | 008 |
| Gray buses, delay / spread | 700 ps / 120 ps | all 11 buses; worst 189.5 ps / 60.4 ps at SS | 008 |
| SLVT share | 35% of cells | 2.3% of 53,511 cells | 008 |
| Starting utilization | 52% | 52.0% (59.1% routed) | 008 |
| Static IR drop | 3% | 2.83% (SRAMs at 1.5 mW, estimate) | 008 |
| Router violations, DRC beyond stock | 0 | 0, 0 | 008 |
| Transmit beats per 9 core cycles | >= 5.0 | 5.000 | 008 |
| Receive beats per 9 core cycles | >= 5.0 | 5.001 | 008 |
| Training response | <= 36 ns | 25.9 ns | 008 |
| Instances after scan insertion | about 50,000 | 49,639 | run 002 |

## Status

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review table
(`doc/design_review.rst`), the training handshake models (`make model`), the full RTL with all
ten macros, the testbench (eleven runs, all passing on the RTL), both constraint modes, and the
layout from synthesis to GDS.

Open: the four-state reset check of the netlist (above); five mutants that survived the
testbench, and the cases that it does not yet reach (listed in `doc/verification.rst`); hold
margin at FF is only 11.6 ps; every figure that rests on the SRAMs' typical-only views is an
estimate.

## Building and testing

The project needs the `signoff` command installed on the machine; it is the project's sign-off
and only its `SIGNOFF PASS` counts. The synthesis, layout, simulation and equivalence tools, and
which one runs each step, are described in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The landing checks (the test command): model self-test, generated cases, the bench and mutants through the sign-off command, unit benches, the flow through global placement with its checks and equivalence proof, and the early sign-off |
| `make place` | Synthesis to detailed placement, with a timing report and picture |
| `make route` | Clock trees, routing, fill and GDS |
| `make signoff` | Everything from a clean checkout to GDS, the sign-off command, and the project's own checks (clock trees, Gray buses, SLVT share, scan shift and four-state reset simulations) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC and pin order in `build/handoff/` |
| `make model` | The Murphi models of the training handshake (outside CI) |

`build/` is a working folder and is never committed.

## Documents

- `doc/interface.rst`: ports, registers, formats, training and resets, the specification to verify from
- `doc/plan.rst`: clocks, crossings, units, memories, sizes and the floorplan
- `doc/design_review.rst`: review findings and what covers each
- `doc/verification.rst`: the testbench, its runs and the reference model
- `doc/integration.rst`: what the chip integrator receives
- `runs/`: the run table and a record of each run that decided something
