# Sign-off of release 1.2 on the shift workload: the configuration of flc-eco2 with the shift run's power and IR
include = ["signoff/flc.limits.toml", "signoff/flc_power.toml", "signoff/flc_common.toml", "signoff/flc_eco2_frozen.toml"]
name = "flc-eco2-shift"

# The design file of the patched copy, written by make eco2-sources
design = "$eco2/src/design.json"

[vars]
eco2 = "build/eco2"

[files]
synth = "$eco2/resynth/flc.v"
def = "$eco2/10_final.def"
gds = "$eco2/10_final.gds"

[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"

# Release 1.1's routed layout is the start
[frozen]
start = "build/eco/10_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 is a functional ECO of release 1.1: ports, pins, outline, pin order, the placement and the clock tree of every unchanged cell stay as released"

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
