# Sign-off of the flush coalescer
include = ["signoff/flc.limits.toml", "signoff/flc_power.toml", "signoff/flc_design.toml"]

# Power and IR on the stress window of the workload run
[power]
mode = "func"
from_ns = "stress_start_ns"
to_ns = "stress_end_ns"
