# Sign-off of release 1.1: the functional ECO of release 1.0 (eco/), on the patched copy of the sources and
# the layout that the ECO stage writes from release 1.0's routed database
# signoff/flc_eco_frozen.toml holds the [frozen] exceptions, generated from both layouts.
include = ["signoff/flc.limits.toml", "signoff/flc_power.toml", "signoff/flc_common.toml", "signoff/flc_eco_frozen.toml"]
name = "flc-eco"

# The design file of the patched copy, written by make eco-sources
design = "$src/design.json"

[vars]
src = "build/eco/src"

[files]
synth = "build/eco/resynth/flc.v"
def = "build/eco/10_final.def"
gds = "build/eco/10_final.gds"

# Power and IR on the stress window of the workload run
[power]
mode = "func"
from_ns = "stress_start_ns"
to_ns = "stress_end_ns"

# Release 1.0's routed layout is the start: only the patched cones may change
[frozen]
start = "build/flc/10_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 is a functional ECO of release 1.0: ports, pins, outline and the clock tree stay as released, and so does the placement of every cell but the exceptions: the cells of the patched cones that the ECO removed once they drove nothing (the old logic, with the buffers that the release's repair put into it), and the cells that its timing repair resized and legalisation then moved"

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
