# Totana-PSX sign-off configuration at the fast grade (1.25 GHz), at which the layout is built
include = ["signoff/totana_psx.limits.toml", "signoff/frozen.toml", "signoff/block.toml"]
design = "design.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The bench's twelve runs are all in design.json; the transmit underflow count across each reset
# runs as a thirteenth, which the sign-off counts except at a release.
[[extra_bench]]
top = "totana_psx_tb"
files = ["tb/psx_tb_pkg.sv", "tb/totana_psx_tb.sv"]
plusargs = ["+test=underflow_resets +seed=1 +tx_period_ns=1.44 +rx_period_ns=1.44"]

# Clocks of the fast grade
# The limits give each clock's longest period, which the standard grade runs at; the fast grade's
# shorter periods are held here (design.json gives them to the design check).
[[goal]]
figure = "period_core_clk_ns"
max = 0.8

[[goal]]
figure = "period_tx_clk_ns"
max = 1.44

[[goal]]
figure = "period_rx_clk0_ns"
max = 1.43957

[[goal]]
figure = "period_rx_clk1_ns"
max = 1.43957

[[goal]]
figure = "period_rx_clk2_ns"
max = 1.43957

[[goal]]
figure = "period_rx_clk3_ns"
max = 1.43957

# Hand-off views: the committed LEF and models equal the ones that make handoff builds from this
# layout (make handoff-views renews them).
[[rebuilt]]
committed = "views/totana_psx.lef"
built = "build/handoff/totana_psx.lef"

[[rebuilt]]
committed = "views/totana_psx_*.lib"
built = "build/handoff/totana_psx_*.lib"

# The list of spare cells for later metal-only changes
[[rebuilt]]
committed = "views/spare_cells.txt"
built = "$route/spares.txt"
