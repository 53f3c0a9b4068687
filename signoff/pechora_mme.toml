include = "signoff/pechora_mme.limits.toml"
design = "design.json"

[vars]
tile_views = "build/flow/pechora_tile/views"

[files]
synth = "build/flow/pechora_mme/results/asap7/pechora_mme/base/1_2_yosys.v"
odb = "build/flow/pechora_mme/results/asap7/pechora_mme/base/6_final.odb"
gds = "build/flow/pechora_mme/results/asap7/pechora_mme/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pechora_mme.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/pechora_mme.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "pechora_tile"
lef = "$tile_views/pechora_tile.lef"
gds = "build/flow/pechora_tile/results/asap7/pechora_tile/base/6_final.gds"
lib = { slow = "$tile_views/pechora_tile_ss.lib", fast = "$tile_views/pechora_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"
