# Totana-PSX sign-off configuration: what both speed grades share

# Build folders; -D flow=... -D route=... judges a layout built elsewhere
[vars]
flow = "build/flow"
route = "build/route"

[files]
synth = "$flow/synth/totana_psx.v"
def = "$route/final.def"
gds = "$route/final.gds"

# SRAM macros: kit views, own behavioural models
[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# Scan is stitched in the layout; the chains are flushed by the project's own shift simulation.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"

# Port drivers and loads
# Every input is taken as driven by a mid-size buffer in the fabric or the PHY beside the strip,
# and every output sees one flop input and about 20 um of wire.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan pins get a fifth of the 5 ns shift period on each side.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Netlist structure
[[allow]]
what = "constant_output"
names = ["m_axis_tlast"]
reason = "every status record is one beat, so tlast is high on every record (interface document, Status records)"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "test mode pin of the port; every flop has a synchronous reset, and every clock gate takes its test enable from scan_en, so shift needs only scan_en"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_rx_lane.u_wr_ctrl.gray_q", "g_lane[*].u_rx_lane.u_rd_ctrl.gray_q", "u_distributor.u_write.gray_q", "u_tx_lane.u_read.gray_q", "u_tx_lane.underflow_gray"]
gated_by = ["*.u_phase.phase_q", "*.u_phase.ran_q", "*.u_phase.settled_q", "*_phase_sync.stage2_q", "*.u_overflow_sync.stage2_q"]
reason = "Gray-coded pointers and the underflow count: one bit changes per step, each bit through a two-flop synchronizer next to its FIFO; the FIFO synchronizers are cleared on their own clock when their side resets or restarts, from the side's restart exchange"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_rx_lane.u_wr_ctrl.u_phase.phase_q", "g_lane[*].u_rx_lane.u_rd_ctrl.u_phase.phase_q", "u_distributor.u_write.u_phase.phase_q", "u_tx_lane.u_read.u_phase.phase_q", "g_lane[*].u_rx_lane.u_wr_ctrl.overflow_q"]
gated_by = ["*.u_phase.phase_q", "*.u_phase.ran_q", "*.u_phase.settled_q", "*_phase_sync.stage2_q", "*.u_overflow_sync.stage2_q"]
reason = "restart phase of each FIFO side, two wires in Gray code that change one at a time, and the elastic buffers' overflow bits: levels held until the partner has answered; cleared on their own clock like the pointers' synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.toggle_q", "u_tx_lane.cfg_echo"]
reason = "update toggle of the lane enables toward tx_clk, and its echo back: a level that changes once per update"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.lane_en_q"]
to = ["u_tx_lane.lane_en"]
reason = "lane enables held still on core_clk and loaded on tx_clk when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_rx_lane.store_q"]
to = ["g_lane[*].u_rx_lane.middle_data_q"]
reason = "elastic buffer words, read on core_clk only once the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tx_rst_n", "rx_rst_n*"]
reason = "each reset pin reaches only the asynchronous clears of two-flop reset synchronizers: its own domain's, and for a FIFO's two sides the partner domain's; the transmit lanes' hold flop samples the cleared stage of two of them on tx_clk"

# Power on the sign-off's workload: 25% below release 1.2's 83.6 mW (run 016), the 15 mW that
# the specification adds for the SRAMs included in both.
[[goal]]
figure = "power_mw"
max = 62.7

# Area recovery of release 1.4: the derivative's 308.88 x 77.22 um outline, sized for 52% starting
# utilization of the gated netlist (the specification's bound of 25,940 um2 stays in the limits).
[[goal]]
figure = "die_area_um2"
max = 23851.8
