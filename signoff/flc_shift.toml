# Sign-off of the shift workload: the functional configuration with the shift run's power and IR
include = ["signoff/flc.limits.toml", "signoff/flc_power.toml", "signoff/flc_common.toml"]
name = "flc-shift"

# The patched copy of the sources that the Makefile writes (release 1.3)
design = "build/src/design.json"

[files]
synth = "build/flc/synth/flc.v"
def = "build/flc/10_final.def"
gds = "build/flc/10_final.gds"

[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
