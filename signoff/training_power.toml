# Power in training mode, for the integration notes: the block's own configuration with the
# bench's training run as the workload. It is not a sign-off of its own; run it with
# --only power.
include = ["signoff/totana_psx.toml"]
name = "totana_psx"

[power]
workload = "test=training,seed=1"
