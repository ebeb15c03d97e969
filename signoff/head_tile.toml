include = "signoff/head_tile.limits.toml"
design = "$design"

[vars]
# The released layout, or a metal-only change's (make eco-head_tile)
design = "designs/head_tile.json"
synth = "build/head_tile/synth/netlist.v"
final = "build/head_tile/final"

[files]
synth = "$synth"
def = "$final/head_tile.def"
gds = "$final/head_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/head_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/head_tile.sdc"]

# Tile port budgets derived from the routed top: half the period where the top side needs less, more where it
# needs more, as the specification tables them
[[timing.port]]
name = "*"
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "in_*"
input_ns = [0.0, 0.600]

[[timing.port]]
name = "live_*"
input_ns = [0.0, 0.500]

[[timing.port]]
name = "qrd_*"
output_ns = [0.0, 0.670]

[[timing.port]]
name = "out_*"
output_ns = [0.0, 0.650]

[[timing.port]]
name = "ctl_*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.670]

[[timing.port]]
name = "prob_*"
output_ns = [0.0, 0.680]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.600]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.650]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Register arrays whose bits synthesis and the RTL reader name apart
[[retimed]]
registers = ["u_value.ring*", "u_score.pair_q*", "u_score.half_q*"]
reason = "synthesis names each bit of these arrays of vectors by element and bit (ring[0][1][22]), where the RTL reader numbers the bits of an element's inner dimensions together (ring[0][46]), so the check finds no partner for them; the equivalence check of the synthesized netlist against the RTL proves them equal, and equiv proves the final netlist equal to the synthesized one"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location in the layout"
