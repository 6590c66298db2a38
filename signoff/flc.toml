# Sign-off of the flush coalescer
include = ["signoff/flc.limits.toml", "signoff/flc_power.toml"]
design = "design.json"

[files]
synth = "build/flc/synth/flc.v"
def = "build/flc/10_final.def"
gds = "build/flc/10_final.gds"

# The core reset comes from the chip's reset controller on the south edge, so it takes the south budget
[[timing.port]]
name = "core_rst_n"
modes = ["func", "capture", "bist"]
input_pct = [0.0, 45.0]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# Scan is added after the floorplan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and group clock multiplexers are inserted after the floorplan"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset enters a two-flop synchronizer of its own domain"
