# Release 1.1's power and IR over the same-bucket phase of its workload run, where the insert network and the
# intake take one event a cycle. The window is the phase that the patched bench prints as same_bucket_start_ns
# and same_bucket_end_ns. Recorded beside the stress window of flc-eco, which sign-off judges.
include = ["signoff/flc.limits.toml", "signoff/flc_power.toml", "signoff/flc_common.toml"]
name = "flc-eco-same-bucket"

# The design file of the patched copy, written by make eco-sources
design = "$src/design.json"

[vars]
src = "build/eco/src"

[files]
synth = "build/eco/resynth/flc.v"
def = "build/eco/10_final.def"
gds = "build/eco/10_final.gds"

[power]
mode = "func"
from_ns = "same_bucket_start_ns"
to_ns = "same_bucket_end_ns"
