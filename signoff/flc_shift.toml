# Sign-off of the shift workload: the functional configuration with the shift run's power and IR
include = ["signoff/flc.limits.toml", "signoff/flc_power.toml", "signoff/flc_design.toml"]
name = "flc-shift"

[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
