include = "signoff/kriens_attn.limits.toml"
design = "designs/kriens_attn.json"

[files]
synth = "build/kriens_attn/synth/netlist.v"
def = "build/kriens_attn/final/kriens_attn.def"
gds = "build/kriens_attn/final/kriens_attn.gds"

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
gds = "build/head_tile/final/head_tile.gds"
lib = { slow = "build/head_tile/abstract/head_tile_slow.lib", typical = "build/head_tile/abstract/head_tile_typical.lib", fast = "build/head_tile/abstract/head_tile_fast.lib" }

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

[power]
# Each rail's bumps stand 50 um apart, 25 um from the other rail's, as 16 um pads that touch each of the rail's M9
# straps under them. The points are printed from the top's DEF by scripts/feed_points.py.
sources.VDD = [
  ["M9", 10.334, 35.508], ["M9", 10.334, 85.508], ["M9", 10.334, 135.508], ["M9", 10.334, 185.508], ["M9", 10.334, 235.508], ["M9", 10.334, 285.508], ["M9", 10.334, 335.508], ["M9", 16.334, 35.508], ["M9", 16.334, 85.508], ["M9", 16.334, 135.508], ["M9", 16.334, 185.508], ["M9", 16.334, 235.508], ["M9", 16.334, 285.508], ["M9", 16.334, 335.508],
  ["M9", 58.334, 35.508], ["M9", 58.334, 85.508], ["M9", 58.334, 135.508], ["M9", 58.334, 185.508], ["M9", 58.334, 235.508], ["M9", 58.334, 285.508], ["M9", 58.334, 335.508], ["M9", 64.334, 35.508], ["M9", 64.334, 85.508], ["M9", 64.334, 135.508], ["M9", 64.334, 185.508], ["M9", 64.334, 235.508], ["M9", 64.334, 285.508], ["M9", 64.334, 335.508], ["M9", 70.334, 35.508], ["M9", 70.334, 85.508], ["M9", 70.334, 135.508], ["M9", 70.334, 185.508], ["M9", 70.334, 235.508], ["M9", 70.334, 285.508], ["M9", 70.334, 335.508],
  ["M9", 106.334, 35.508], ["M9", 106.334, 85.508], ["M9", 106.334, 135.508], ["M9", 106.334, 185.508], ["M9", 106.334, 235.508], ["M9", 106.334, 285.508], ["M9", 106.334, 335.508], ["M9", 112.334, 35.508], ["M9", 112.334, 85.508], ["M9", 112.334, 135.508], ["M9", 112.334, 185.508], ["M9", 112.334, 235.508], ["M9", 112.334, 285.508], ["M9", 112.334, 335.508], ["M9", 118.334, 35.508], ["M9", 118.334, 85.508], ["M9", 118.334, 135.508], ["M9", 118.334, 185.508], ["M9", 118.334, 235.508], ["M9", 118.334, 285.508], ["M9", 118.334, 335.508],
  ["M9", 160.334, 35.508], ["M9", 160.334, 85.508], ["M9", 160.334, 135.508], ["M9", 160.334, 185.508], ["M9", 160.334, 235.508], ["M9", 160.334, 285.508], ["M9", 160.334, 335.508], ["M9", 166.334, 35.508], ["M9", 166.334, 85.508], ["M9", 166.334, 135.508], ["M9", 166.334, 185.508], ["M9", 166.334, 235.508], ["M9", 166.334, 285.508], ["M9", 166.334, 335.508],
  ["M9", 208.334, 35.508], ["M9", 208.334, 85.508], ["M9", 208.334, 135.508], ["M9", 208.334, 185.508], ["M9", 208.334, 235.508], ["M9", 208.334, 285.508], ["M9", 208.334, 335.508], ["M9", 214.334, 35.508], ["M9", 214.334, 85.508], ["M9", 214.334, 135.508], ["M9", 214.334, 185.508], ["M9", 214.334, 235.508], ["M9", 214.334, 285.508], ["M9", 214.334, 335.508], ["M9", 220.334, 35.508], ["M9", 220.334, 85.508], ["M9", 220.334, 135.508], ["M9", 220.334, 185.508], ["M9", 220.334, 235.508], ["M9", 220.334, 285.508], ["M9", 220.334, 335.508],
  ["M9", 256.334, 35.508], ["M9", 256.334, 85.508], ["M9", 256.334, 135.508], ["M9", 256.334, 185.508], ["M9", 256.334, 235.508], ["M9", 256.334, 285.508], ["M9", 256.334, 335.508], ["M9", 262.334, 35.508], ["M9", 262.334, 85.508], ["M9", 262.334, 135.508], ["M9", 262.334, 185.508], ["M9", 262.334, 235.508], ["M9", 262.334, 285.508], ["M9", 262.334, 335.508], ["M9", 268.334, 35.508], ["M9", 268.334, 85.508], ["M9", 268.334, 135.508], ["M9", 268.334, 185.508], ["M9", 268.334, 235.508], ["M9", 268.334, 285.508], ["M9", 268.334, 335.508],
  ["M9", 310.334, 35.508], ["M9", 310.334, 85.508], ["M9", 310.334, 135.508], ["M9", 310.334, 185.508], ["M9", 310.334, 235.508], ["M9", 310.334, 285.508], ["M9", 310.334, 335.508], ["M9", 316.334, 35.508], ["M9", 316.334, 85.508], ["M9", 316.334, 135.508], ["M9", 316.334, 185.508], ["M9", 316.334, 235.508], ["M9", 316.334, 285.508], ["M9", 316.334, 335.508],
  ["M9", 358.334, 35.508], ["M9", 358.334, 85.508], ["M9", 358.334, 135.508], ["M9", 358.334, 185.508], ["M9", 358.334, 235.508], ["M9", 358.334, 285.508], ["M9", 358.334, 335.508], ["M9", 364.334, 35.508], ["M9", 364.334, 85.508], ["M9", 364.334, 135.508], ["M9", 364.334, 185.508], ["M9", 364.334, 235.508], ["M9", 364.334, 285.508], ["M9", 364.334, 335.508], ["M9", 370.334, 35.508], ["M9", 370.334, 85.508], ["M9", 370.334, 135.508], ["M9", 370.334, 185.508], ["M9", 370.334, 235.508], ["M9", 370.334, 285.508], ["M9", 370.334, 335.508],
  ["M9", 406.334, 35.508], ["M9", 406.334, 85.508], ["M9", 406.334, 135.508], ["M9", 406.334, 185.508], ["M9", 406.334, 235.508], ["M9", 406.334, 285.508], ["M9", 406.334, 335.508], ["M9", 412.334, 35.508], ["M9", 412.334, 85.508], ["M9", 412.334, 135.508], ["M9", 412.334, 185.508], ["M9", 412.334, 235.508], ["M9", 412.334, 285.508], ["M9", 412.334, 335.508], ["M9", 418.334, 35.508], ["M9", 418.334, 85.508], ["M9", 418.334, 135.508], ["M9", 418.334, 185.508], ["M9", 418.334, 235.508], ["M9", 418.334, 285.508], ["M9", 418.334, 335.508],
]
sources.VSS = [
  ["M9", 31.334, 35.508], ["M9", 31.334, 85.508], ["M9", 31.334, 135.508], ["M9", 31.334, 185.508], ["M9", 31.334, 235.508], ["M9", 31.334, 285.508], ["M9", 31.334, 335.508], ["M9", 37.334, 35.508], ["M9", 37.334, 85.508], ["M9", 37.334, 135.508], ["M9", 37.334, 185.508], ["M9", 37.334, 235.508], ["M9", 37.334, 285.508], ["M9", 37.334, 335.508], ["M9", 43.334, 35.508], ["M9", 43.334, 85.508], ["M9", 43.334, 135.508], ["M9", 43.334, 185.508], ["M9", 43.334, 235.508], ["M9", 43.334, 285.508], ["M9", 43.334, 335.508],
  ["M9", 85.334, 35.508], ["M9", 85.334, 85.508], ["M9", 85.334, 135.508], ["M9", 85.334, 185.508], ["M9", 85.334, 235.508], ["M9", 85.334, 285.508], ["M9", 85.334, 335.508], ["M9", 91.334, 35.508], ["M9", 91.334, 85.508], ["M9", 91.334, 135.508], ["M9", 91.334, 185.508], ["M9", 91.334, 235.508], ["M9", 91.334, 285.508], ["M9", 91.334, 335.508],
  ["M9", 133.334, 35.508], ["M9", 133.334, 85.508], ["M9", 133.334, 135.508], ["M9", 133.334, 185.508], ["M9", 133.334, 235.508], ["M9", 133.334, 285.508], ["M9", 133.334, 335.508], ["M9", 139.334, 35.508], ["M9", 139.334, 85.508], ["M9", 139.334, 135.508], ["M9", 139.334, 185.508], ["M9", 139.334, 235.508], ["M9", 139.334, 285.508], ["M9", 139.334, 335.508], ["M9", 145.334, 35.508], ["M9", 145.334, 85.508], ["M9", 145.334, 135.508], ["M9", 145.334, 185.508], ["M9", 145.334, 235.508], ["M9", 145.334, 285.508], ["M9", 145.334, 335.508],
  ["M9", 181.334, 35.508], ["M9", 181.334, 85.508], ["M9", 181.334, 135.508], ["M9", 181.334, 185.508], ["M9", 181.334, 235.508], ["M9", 181.334, 285.508], ["M9", 181.334, 335.508], ["M9", 187.334, 35.508], ["M9", 187.334, 85.508], ["M9", 187.334, 135.508], ["M9", 187.334, 185.508], ["M9", 187.334, 235.508], ["M9", 187.334, 285.508], ["M9", 187.334, 335.508], ["M9", 193.334, 35.508], ["M9", 193.334, 85.508], ["M9", 193.334, 135.508], ["M9", 193.334, 185.508], ["M9", 193.334, 235.508], ["M9", 193.334, 285.508], ["M9", 193.334, 335.508],
  ["M9", 235.334, 35.508], ["M9", 235.334, 85.508], ["M9", 235.334, 135.508], ["M9", 235.334, 185.508], ["M9", 235.334, 235.508], ["M9", 235.334, 285.508], ["M9", 235.334, 335.508], ["M9", 241.334, 35.508], ["M9", 241.334, 85.508], ["M9", 241.334, 135.508], ["M9", 241.334, 185.508], ["M9", 241.334, 235.508], ["M9", 241.334, 285.508], ["M9", 241.334, 335.508],
  ["M9", 283.334, 35.508], ["M9", 283.334, 85.508], ["M9", 283.334, 135.508], ["M9", 283.334, 185.508], ["M9", 283.334, 235.508], ["M9", 283.334, 285.508], ["M9", 283.334, 335.508], ["M9", 289.334, 35.508], ["M9", 289.334, 85.508], ["M9", 289.334, 135.508], ["M9", 289.334, 185.508], ["M9", 289.334, 235.508], ["M9", 289.334, 285.508], ["M9", 289.334, 335.508], ["M9", 295.334, 35.508], ["M9", 295.334, 85.508], ["M9", 295.334, 135.508], ["M9", 295.334, 185.508], ["M9", 295.334, 235.508], ["M9", 295.334, 285.508], ["M9", 295.334, 335.508],
  ["M9", 331.334, 35.508], ["M9", 331.334, 85.508], ["M9", 331.334, 135.508], ["M9", 331.334, 185.508], ["M9", 331.334, 235.508], ["M9", 331.334, 285.508], ["M9", 331.334, 335.508], ["M9", 337.334, 35.508], ["M9", 337.334, 85.508], ["M9", 337.334, 135.508], ["M9", 337.334, 185.508], ["M9", 337.334, 235.508], ["M9", 337.334, 285.508], ["M9", 337.334, 335.508], ["M9", 343.334, 35.508], ["M9", 343.334, 85.508], ["M9", 343.334, 135.508], ["M9", 343.334, 185.508], ["M9", 343.334, 235.508], ["M9", 343.334, 285.508], ["M9", 343.334, 335.508],
  ["M9", 385.334, 35.508], ["M9", 385.334, 85.508], ["M9", 385.334, 135.508], ["M9", 385.334, 185.508], ["M9", 385.334, 235.508], ["M9", 385.334, 285.508], ["M9", 385.334, 335.508], ["M9", 391.334, 35.508], ["M9", 391.334, 85.508], ["M9", 391.334, 135.508], ["M9", 391.334, 185.508], ["M9", 391.334, 235.508], ["M9", 391.334, 285.508], ["M9", 391.334, 335.508],
]
