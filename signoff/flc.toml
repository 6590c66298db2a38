# Sign-off of the flush coalescer
include = ["signoff/flc.limits.toml", "signoff/flc_power.toml", "signoff/flc_common.toml"]

# The patched copy of the sources that the Makefile writes (release 1.3)
design = "build/src/design.json"

[files]
synth = "build/flc/synth/flc.v"
def = "build/flc/10_final.def"
gds = "build/flc/10_final.gds"

# Power and IR on the stress window of the workload run
[power]
mode = "func"
from_ns = "stress_start_ns"
to_ns = "stress_end_ns"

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
