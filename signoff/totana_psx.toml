# Totana-PSX sign-off configuration: the implementation's part.
include = "signoff/totana_psx.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/totana_psx.v"
def = "build/route/final.def"
gds = "build/route/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
