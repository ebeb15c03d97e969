include = ["signoff/kriens_attn.limits.toml", "signoff/kriens_attn_power_$outline.toml"]
design = "$design"

# The outline that make built (OUTLINE), whose bump pads the drop analysis takes
[vars]
outline = "aligned"
# The released layout, or a metal-only change's (make eco-kriens_attn)
design = "designs/kriens_attn.json"
synth = "build/kriens_attn/synth/netlist.v"
final = "build/kriens_attn/final"
gds = "$final/kriens_attn.gds"
# The released tile, or a tile change's views, GDS and sign-off run (make eco-top-head_tile). With no report the
# tile's run is looked for beside the top's own.
tile_views = "build/head_tile/abstract"
tile_gds = "build/head_tile/final/head_tile.gds"
tile_report = ""

[files]
synth = "$synth"
def = "$final/kriens_attn.def"
gds = "$gds"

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
lef = "$tile_views/head_tile.lef"
gds = "$tile_gds"
lib = { slow = "$tile_views/head_tile_slow.lib", typical = "$tile_views/head_tile_typical.lib", fast = "$tile_views/head_tile_fast.lib" }
report = "$tile_report"

[[inserted]]
hold = { scan_en = 0, "u_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the chains are stitched by location through the top and the tiles in the layout; a tile reads its scan_in pins only in shift, so they are held at 0 like scan_en"

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.cfg_ack", "u_cfg_sync.cfg_req", "u_cfg_sync.st_ack", "u_cfg_sync.st_flush", "u_cfg_sync.st_req"]
reason = "request and acknowledge of the configuration and status handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.cfg_hold"]
to = ["u_cfg_sync.copy_data"]
reason = "configuration holding flops, still while the acknowledge is up; the core copies them on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.st_hold"]
to = ["u_cfg_sync.status_out"]
reason = "status holding flops, still while the request is up; the APB side copies them on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_sync_apb_reset.stage1"]
reason = "APB reset port into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_sync_core_reset.stage1"]
reason = "core reset port into its two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_egress.out_valid", "u_ingress.landed"]
reason = "the raw core reset also forces the link handshakes low, so that no transfer completes from the edge at which rst_n is low; a flop that samples it as it falls is cleared by the synchronized reset two or three edges later, and the bench's reset runs check that no handshake completes while rst_n is low"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB accesses are whole words, so the byte address's bits 1:0 are ignored, as the interface note gives"
