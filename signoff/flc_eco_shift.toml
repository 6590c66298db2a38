# Sign-off of release 1.1 on the shift workload: the ECO configuration with the shift run's power and IR
include = ["signoff/flc.limits.toml", "signoff/flc_power.toml", "signoff/flc_common.toml"]
name = "flc-eco-shift"

# The design file of the patched copy, written by make eco-sources
design = "$src/design.json"

[vars]
src = "build/eco/src"

[files]
synth = "build/eco/resynth/flc.v"
def = "build/eco/10_final.def"
gds = "build/eco/10_final.gds"

[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"

# Release 1.0's routed layout is the start: only the patched cones may change
[frozen]
start = "build/flc/10_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 is a functional ECO of release 1.0: ports, pins, outline, the placement and the clock tree of every unchanged cell stay as released"

# Across buckets, every pattern of the workload run: one key a set, and two, three and four keys of one set in turn
[[goal]]
figure = "bench_cross_bucket_one_key_per_set_cycles_per_event"
max = 2.0

[[goal]]
figure = "bench_cross_bucket_one_set_2_keys_cycles_per_event"
max = 2.0

[[goal]]
figure = "bench_cross_bucket_one_set_3_keys_cycles_per_event"
max = 2.0

[[goal]]
figure = "bench_cross_bucket_one_set_4_keys_cycles_per_event"
max = 2.0
