include = "signoff/kriens_attn.limits.toml"
design = "designs/kriens_attn.json"

[files]
synth = "build/kriens_attn/synth/netlist.v"
def = "build/kriens_attn/place/kriens_attn.def"

[[mode]]
name = "func"
sdc = ["constraints/kriens_attn.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kriens_attn.sdc"]

# Scan ports, and every port in shift mode
[[timing.port]]
name = "*"
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "head_tile"
lef = "build/head_tile/abstract/head_tile.lef"
lib = { slow = "build/head_tile/abstract/head_tile_slow.lib", typical = "build/head_tile/abstract/head_tile_typical.lib", fast = "build/head_tile/abstract/head_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location in the layout"
