# Power over the same-bucket phase of the workload run, where the insert network, the intake and the notice
# port take one event a cycle
include = ["signoff/flc.limits.toml", "signoff/flc_power.toml", "signoff/flc_common.toml"]
name = "flc-same-bucket"
# The patched copy of the sources that the Makefile writes (release 1.3)
design = "build/src/design.json"

[files]
synth = "build/flc/synth/flc.v"
def = "build/flc/10_final.def"
gds = "build/flc/10_final.gds"

[power]
mode = "func"
from_ns = "same_bucket_start_ns"
to_ns = "same_bucket_end_ns"
