# Totana-PSX at the standard grade (1.125 GHz), on the layout built at the fast grade
# A partial sign-off: run it with --only design,bench,timing and an --out of its own. The
# database, drawing and supply checks are the fast grade's run, on the same layout.
include = ["signoff/totana_psx.limits.toml", "signoff/block.toml"]
name = "totana_psx"
design = "signoff/standard_design.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/standard/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/standard/shift.sdc"]

[[extra_bench]]
top = "totana_psx_tb"
files = ["tb/psx_tb_pkg.sv", "tb/totana_psx_tb.sv"]
plusargs = ["+test=underflow_resets +seed=1"]
