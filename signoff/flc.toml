# Sign-off of the flush coalescer
include = ["signoff/flc.limits.toml", "signoff/flc_power.toml", "signoff/flc_common.toml"]

# Release 1.0
design = "design.json"

[files]
synth = "build/flc/synth/flc.v"
def = "build/flc/10_final.def"
gds = "build/flc/10_final.gds"

# Power and IR on the stress window of the workload run
[power]
mode = "func"
from_ns = "stress_start_ns"
to_ns = "stress_end_ns"
