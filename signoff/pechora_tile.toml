include = "signoff/pechora_tile.limits.toml"
design = "designs/pechora_tile.json"

[files]
synth = "build/flow/pechora_tile/results/asap7/pechora_tile/base/1_2_yosys.v"
odb = "build/flow/pechora_tile/results/asap7/pechora_tile/eco/6_final.odb"
gds = "build/flow/pechora_tile/results/asap7/pechora_tile/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pechora_tile.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/pechora_tile.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# The tile's ports face feeder and drain registers in the top's strip. Inputs
# arrive 40% of the period after the mean register clock, and outputs are
# required 40% of the period after it (output delay 60%), which leaves the top
# 40% of the period for each input path and 60% for each output path.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.020, 0.360]
output_ns = [0.0, 0.545]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.020, 4.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[extra_bench]]
top = "pechora_tile_tb"
files = ["tb/pechora_tile_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=tile_data", "+test=tile_special", "+test=tile_bitwalk", "+test=tile_reset"]
