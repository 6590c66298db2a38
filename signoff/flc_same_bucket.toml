# Release 1.0's power and IR over the same-bucket phase of the workload run, where the insert network and the
# intake take one event a cycle. The phase runs from 96.7 to 1236.5 ns in the workload run (the patched
# bench prints them as same_bucket_start_ns and same_bucket_end_ns, and the phase is the same in both).
include = ["signoff/flc.limits.toml", "signoff/flc_power.toml", "signoff/flc_common.toml"]
name = "flc-same-bucket"
design = "design.json"

[files]
synth = "build/flc/synth/flc.v"
def = "build/flc/10_final.def"
gds = "build/flc/10_final.gds"

[power]
mode = "func"
from_ns = 96.7
to_ns = 1236.5
