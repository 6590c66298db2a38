# Sign-off of release 1.2: the functional ECO of release 1.1 (eco/rtl2.patch, eco/tb2.patch), on the patched
# copy of the sources and the layout that the ECO stage writes from release 1.1's routed database
# signoff/flc_eco2_frozen.toml holds the [frozen] exceptions, generated from both layouts.
include = ["signoff/flc.limits.toml", "signoff/flc_power.toml", "signoff/flc_common.toml", "signoff/flc_eco2_frozen.toml"]
name = "flc-eco2"

# The design file of the patched copy, written by make eco2-sources
design = "$eco2/src/design.json"

[vars]
eco2 = "build/eco2"

[files]
synth = "$eco2/resynth/flc.v"
def = "$eco2/10_final.def"
gds = "$eco2/10_final.gds"

# Power and IR on the stress window of the workload run
[power]
mode = "func"
from_ns = "stress_start_ns"
to_ns = "stress_end_ns"

# Release 1.1's routed layout is the start
[frozen]
start = "build/eco/10_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 is a functional ECO of release 1.1: ports, pins, outline and pin order stay as released, and so do the placement of every cell and the clock tree but the exceptions: the cells of the patched cones that the ECO removed once they drove nothing, the flops that the patched RTL no longer reads, the cells that its repair resized and legalisation then moved, and the clock leaves that took the new flops"

# Across buckets, every pattern of the workload run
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

# Keys in plain round robin from empty buckets, whose fills fall due together
[[goal]]
figure = "bench_cross_bucket_from_empty_one_set_2_keys_cycles_per_event"
max = 2.0

[[goal]]
figure = "bench_cross_bucket_from_empty_one_set_3_keys_cycles_per_event"
max = 2.0

[[goal]]
figure = "bench_cross_bucket_from_empty_one_set_4_keys_cycles_per_event"
max = 2.0

[[goal]]
figure = "bench_cross_bucket_from_empty_2_sets_cycles_per_event"
max = 2.0

[[goal]]
figure = "bench_cross_bucket_from_empty_4_sets_cycles_per_event"
max = 2.0

[[goal]]
figure = "bench_cross_bucket_from_empty_16_sets_cycles_per_event"
max = 2.0

# The worst across-bucket pattern, and one bucket
[[goal]]
figure = "bench_cross_bucket_cycles_per_event"
max = 2.0

[[goal]]
figure = "bench_same_bucket_cycles_per_event"
max = 1.0

# Runs of r events of one key in turn with a key of the same set or of another set: 2 + (r - 1) cycles a run
[[goal]]
figure = "bench_run_2_same_set_cycles_per_run"
max = 3.0

[[goal]]
figure = "bench_run_3_same_set_cycles_per_run"
max = 4.0

[[goal]]
figure = "bench_run_4_same_set_cycles_per_run"
max = 5.0

[[goal]]
figure = "bench_run_2_other_set_cycles_per_run"
max = 3.0

[[goal]]
figure = "bench_run_3_other_set_cycles_per_run"
max = 4.0

[[goal]]
figure = "bench_run_4_other_set_cycles_per_run"
max = 5.0
