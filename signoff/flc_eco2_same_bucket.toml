# Release 1.2's power and IR over the same-bucket phase of its workload run, where the insert network and the
# intake take one event a cycle. The window is the phase that the patched bench prints as same_bucket_start_ns
# and same_bucket_end_ns. Recorded beside the stress window of flc-eco2, which sign-off judges.
include = ["signoff/flc.limits.toml", "signoff/flc_power.toml", "signoff/flc_common.toml"]
name = "flc-eco2-same-bucket"

# The design file of the patched copy, written by make eco2-sources
design = "$eco2/src/design.json"

[vars]
eco2 = "build/eco2"

[files]
synth = "$eco2/resynth/flc.v"
def = "$eco2/10_final.def"
gds = "$eco2/10_final.gds"

[power]
mode = "func"
from_ns = "same_bucket_start_ns"
to_ns = "same_bucket_end_ns"
