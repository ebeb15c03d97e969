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
# straps under them over the pad's length. The points are printed from the top's DEF by scripts/feed_points.py.
sources.VDD = [
  ["M9", 10.334, 29.508], ["M9", 10.334, 32.508], ["M9", 10.334, 35.508], ["M9", 10.334, 38.508], ["M9", 10.334, 41.508], ["M9", 10.334, 79.508], ["M9", 10.334, 82.508], ["M9", 10.334, 85.508], ["M9", 10.334, 88.508], ["M9", 10.334, 91.508], ["M9", 10.334, 129.508], ["M9", 10.334, 132.508], ["M9", 10.334, 135.508], ["M9", 10.334, 138.508], ["M9", 10.334, 141.508], ["M9", 10.334, 179.508], ["M9", 10.334, 182.508], ["M9", 10.334, 185.508], ["M9", 10.334, 188.508], ["M9", 10.334, 191.508], ["M9", 10.334, 229.508], ["M9", 10.334, 232.508], ["M9", 10.334, 235.508], ["M9", 10.334, 238.508], ["M9", 10.334, 241.508], ["M9", 10.334, 279.508], ["M9", 10.334, 282.508], ["M9", 10.334, 285.508], ["M9", 10.334, 288.508], ["M9", 10.334, 291.508], ["M9", 10.334, 329.508], ["M9", 10.334, 332.508], ["M9", 10.334, 335.508], ["M9", 10.334, 338.508], ["M9", 10.334, 341.508], ["M9", 16.334, 29.508], ["M9", 16.334, 32.508], ["M9", 16.334, 35.508], ["M9", 16.334, 38.508], ["M9", 16.334, 41.508], ["M9", 16.334, 79.508], ["M9", 16.334, 82.508], ["M9", 16.334, 85.508], ["M9", 16.334, 88.508], ["M9", 16.334, 91.508], ["M9", 16.334, 129.508], ["M9", 16.334, 132.508], ["M9", 16.334, 135.508], ["M9", 16.334, 138.508], ["M9", 16.334, 141.508], ["M9", 16.334, 179.508], ["M9", 16.334, 182.508], ["M9", 16.334, 185.508], ["M9", 16.334, 188.508], ["M9", 16.334, 191.508], ["M9", 16.334, 229.508], ["M9", 16.334, 232.508], ["M9", 16.334, 235.508], ["M9", 16.334, 238.508], ["M9", 16.334, 241.508], ["M9", 16.334, 279.508], ["M9", 16.334, 282.508], ["M9", 16.334, 285.508], ["M9", 16.334, 288.508], ["M9", 16.334, 291.508], ["M9", 16.334, 329.508], ["M9", 16.334, 332.508], ["M9", 16.334, 335.508], ["M9", 16.334, 338.508], ["M9", 16.334, 341.508],
  ["M9", 58.334, 29.508], ["M9", 58.334, 32.508], ["M9", 58.334, 35.508], ["M9", 58.334, 38.508], ["M9", 58.334, 41.508], ["M9", 58.334, 79.508], ["M9", 58.334, 82.508], ["M9", 58.334, 85.508], ["M9", 58.334, 88.508], ["M9", 58.334, 91.508], ["M9", 58.334, 129.508], ["M9", 58.334, 132.508], ["M9", 58.334, 135.508], ["M9", 58.334, 138.508], ["M9", 58.334, 141.508], ["M9", 58.334, 179.508], ["M9", 58.334, 182.508], ["M9", 58.334, 185.508], ["M9", 58.334, 188.508], ["M9", 58.334, 191.508], ["M9", 58.334, 229.508], ["M9", 58.334, 232.508], ["M9", 58.334, 235.508], ["M9", 58.334, 238.508], ["M9", 58.334, 241.508], ["M9", 58.334, 279.508], ["M9", 58.334, 282.508], ["M9", 58.334, 285.508], ["M9", 58.334, 288.508], ["M9", 58.334, 291.508], ["M9", 58.334, 329.508], ["M9", 58.334, 332.508], ["M9", 58.334, 335.508], ["M9", 58.334, 338.508], ["M9", 58.334, 341.508], ["M9", 64.334, 29.508], ["M9", 64.334, 32.508], ["M9", 64.334, 35.508], ["M9", 64.334, 38.508], ["M9", 64.334, 41.508], ["M9", 64.334, 79.508], ["M9", 64.334, 82.508], ["M9", 64.334, 85.508], ["M9", 64.334, 88.508], ["M9", 64.334, 91.508], ["M9", 64.334, 129.508], ["M9", 64.334, 132.508], ["M9", 64.334, 135.508], ["M9", 64.334, 138.508], ["M9", 64.334, 141.508], ["M9", 64.334, 179.508], ["M9", 64.334, 182.508], ["M9", 64.334, 185.508], ["M9", 64.334, 188.508], ["M9", 64.334, 191.508], ["M9", 64.334, 229.508], ["M9", 64.334, 232.508], ["M9", 64.334, 235.508], ["M9", 64.334, 238.508], ["M9", 64.334, 241.508], ["M9", 64.334, 279.508], ["M9", 64.334, 282.508], ["M9", 64.334, 285.508], ["M9", 64.334, 288.508], ["M9", 64.334, 291.508], ["M9", 64.334, 329.508], ["M9", 64.334, 332.508], ["M9", 64.334, 335.508], ["M9", 64.334, 338.508], ["M9", 64.334, 341.508], ["M9", 70.334, 29.508], ["M9", 70.334, 32.508], ["M9", 70.334, 35.508], ["M9", 70.334, 38.508], ["M9", 70.334, 41.508], ["M9", 70.334, 79.508], ["M9", 70.334, 82.508], ["M9", 70.334, 85.508], ["M9", 70.334, 88.508], ["M9", 70.334, 91.508], ["M9", 70.334, 129.508], ["M9", 70.334, 132.508], ["M9", 70.334, 135.508], ["M9", 70.334, 138.508], ["M9", 70.334, 141.508], ["M9", 70.334, 179.508], ["M9", 70.334, 182.508], ["M9", 70.334, 185.508], ["M9", 70.334, 188.508], ["M9", 70.334, 191.508], ["M9", 70.334, 229.508], ["M9", 70.334, 232.508], ["M9", 70.334, 235.508], ["M9", 70.334, 238.508], ["M9", 70.334, 241.508], ["M9", 70.334, 279.508], ["M9", 70.334, 282.508], ["M9", 70.334, 285.508], ["M9", 70.334, 288.508], ["M9", 70.334, 291.508], ["M9", 70.334, 329.508], ["M9", 70.334, 332.508], ["M9", 70.334, 335.508], ["M9", 70.334, 338.508], ["M9", 70.334, 341.508],
  ["M9", 106.334, 29.508], ["M9", 106.334, 32.508], ["M9", 106.334, 35.508], ["M9", 106.334, 38.508], ["M9", 106.334, 41.508], ["M9", 106.334, 79.508], ["M9", 106.334, 82.508], ["M9", 106.334, 85.508], ["M9", 106.334, 88.508], ["M9", 106.334, 91.508], ["M9", 106.334, 129.508], ["M9", 106.334, 132.508], ["M9", 106.334, 135.508], ["M9", 106.334, 138.508], ["M9", 106.334, 141.508], ["M9", 106.334, 179.508], ["M9", 106.334, 182.508], ["M9", 106.334, 185.508], ["M9", 106.334, 188.508], ["M9", 106.334, 191.508], ["M9", 106.334, 229.508], ["M9", 106.334, 232.508], ["M9", 106.334, 235.508], ["M9", 106.334, 238.508], ["M9", 106.334, 241.508], ["M9", 106.334, 279.508], ["M9", 106.334, 282.508], ["M9", 106.334, 285.508], ["M9", 106.334, 288.508], ["M9", 106.334, 291.508], ["M9", 106.334, 329.508], ["M9", 106.334, 332.508], ["M9", 106.334, 335.508], ["M9", 106.334, 338.508], ["M9", 106.334, 341.508], ["M9", 112.334, 29.508], ["M9", 112.334, 32.508], ["M9", 112.334, 35.508], ["M9", 112.334, 38.508], ["M9", 112.334, 41.508], ["M9", 112.334, 79.508], ["M9", 112.334, 82.508], ["M9", 112.334, 85.508], ["M9", 112.334, 88.508], ["M9", 112.334, 91.508], ["M9", 112.334, 129.508], ["M9", 112.334, 132.508], ["M9", 112.334, 135.508], ["M9", 112.334, 138.508], ["M9", 112.334, 141.508], ["M9", 112.334, 179.508], ["M9", 112.334, 182.508], ["M9", 112.334, 185.508], ["M9", 112.334, 188.508], ["M9", 112.334, 191.508], ["M9", 112.334, 229.508], ["M9", 112.334, 232.508], ["M9", 112.334, 235.508], ["M9", 112.334, 238.508], ["M9", 112.334, 241.508], ["M9", 112.334, 279.508], ["M9", 112.334, 282.508], ["M9", 112.334, 285.508], ["M9", 112.334, 288.508], ["M9", 112.334, 291.508], ["M9", 112.334, 329.508], ["M9", 112.334, 332.508], ["M9", 112.334, 335.508], ["M9", 112.334, 338.508], ["M9", 112.334, 341.508], ["M9", 118.334, 29.508], ["M9", 118.334, 32.508], ["M9", 118.334, 35.508], ["M9", 118.334, 38.508], ["M9", 118.334, 41.508], ["M9", 118.334, 79.508], ["M9", 118.334, 82.508], ["M9", 118.334, 85.508], ["M9", 118.334, 88.508], ["M9", 118.334, 91.508], ["M9", 118.334, 129.508], ["M9", 118.334, 132.508], ["M9", 118.334, 135.508], ["M9", 118.334, 138.508], ["M9", 118.334, 141.508], ["M9", 118.334, 179.508], ["M9", 118.334, 182.508], ["M9", 118.334, 185.508], ["M9", 118.334, 188.508], ["M9", 118.334, 191.508], ["M9", 118.334, 229.508], ["M9", 118.334, 232.508], ["M9", 118.334, 235.508], ["M9", 118.334, 238.508], ["M9", 118.334, 241.508], ["M9", 118.334, 279.508], ["M9", 118.334, 282.508], ["M9", 118.334, 285.508], ["M9", 118.334, 288.508], ["M9", 118.334, 291.508], ["M9", 118.334, 329.508], ["M9", 118.334, 332.508], ["M9", 118.334, 335.508], ["M9", 118.334, 338.508], ["M9", 118.334, 341.508],
  ["M9", 160.334, 29.508], ["M9", 160.334, 32.508], ["M9", 160.334, 35.508], ["M9", 160.334, 38.508], ["M9", 160.334, 41.508], ["M9", 160.334, 79.508], ["M9", 160.334, 82.508], ["M9", 160.334, 85.508], ["M9", 160.334, 88.508], ["M9", 160.334, 91.508], ["M9", 160.334, 129.508], ["M9", 160.334, 132.508], ["M9", 160.334, 135.508], ["M9", 160.334, 138.508], ["M9", 160.334, 141.508], ["M9", 160.334, 179.508], ["M9", 160.334, 182.508], ["M9", 160.334, 185.508], ["M9", 160.334, 188.508], ["M9", 160.334, 191.508], ["M9", 160.334, 229.508], ["M9", 160.334, 232.508], ["M9", 160.334, 235.508], ["M9", 160.334, 238.508], ["M9", 160.334, 241.508], ["M9", 160.334, 279.508], ["M9", 160.334, 282.508], ["M9", 160.334, 285.508], ["M9", 160.334, 288.508], ["M9", 160.334, 291.508], ["M9", 160.334, 329.508], ["M9", 160.334, 332.508], ["M9", 160.334, 335.508], ["M9", 160.334, 338.508], ["M9", 160.334, 341.508], ["M9", 166.334, 29.508], ["M9", 166.334, 32.508], ["M9", 166.334, 35.508], ["M9", 166.334, 38.508], ["M9", 166.334, 41.508], ["M9", 166.334, 79.508], ["M9", 166.334, 82.508], ["M9", 166.334, 85.508], ["M9", 166.334, 88.508], ["M9", 166.334, 91.508], ["M9", 166.334, 129.508], ["M9", 166.334, 132.508], ["M9", 166.334, 135.508], ["M9", 166.334, 138.508], ["M9", 166.334, 141.508], ["M9", 166.334, 179.508], ["M9", 166.334, 182.508], ["M9", 166.334, 185.508], ["M9", 166.334, 188.508], ["M9", 166.334, 191.508], ["M9", 166.334, 229.508], ["M9", 166.334, 232.508], ["M9", 166.334, 235.508], ["M9", 166.334, 238.508], ["M9", 166.334, 241.508], ["M9", 166.334, 279.508], ["M9", 166.334, 282.508], ["M9", 166.334, 285.508], ["M9", 166.334, 288.508], ["M9", 166.334, 291.508], ["M9", 166.334, 329.508], ["M9", 166.334, 332.508], ["M9", 166.334, 335.508], ["M9", 166.334, 338.508], ["M9", 166.334, 341.508],
  ["M9", 208.334, 29.508], ["M9", 208.334, 32.508], ["M9", 208.334, 35.508], ["M9", 208.334, 38.508], ["M9", 208.334, 41.508], ["M9", 208.334, 79.508], ["M9", 208.334, 82.508], ["M9", 208.334, 85.508], ["M9", 208.334, 88.508], ["M9", 208.334, 91.508], ["M9", 208.334, 129.508], ["M9", 208.334, 132.508], ["M9", 208.334, 135.508], ["M9", 208.334, 138.508], ["M9", 208.334, 141.508], ["M9", 208.334, 179.508], ["M9", 208.334, 182.508], ["M9", 208.334, 185.508], ["M9", 208.334, 188.508], ["M9", 208.334, 191.508], ["M9", 208.334, 229.508], ["M9", 208.334, 232.508], ["M9", 208.334, 235.508], ["M9", 208.334, 238.508], ["M9", 208.334, 241.508], ["M9", 208.334, 279.508], ["M9", 208.334, 282.508], ["M9", 208.334, 285.508], ["M9", 208.334, 288.508], ["M9", 208.334, 291.508], ["M9", 208.334, 329.508], ["M9", 208.334, 332.508], ["M9", 208.334, 335.508], ["M9", 208.334, 338.508], ["M9", 208.334, 341.508], ["M9", 214.334, 29.508], ["M9", 214.334, 32.508], ["M9", 214.334, 35.508], ["M9", 214.334, 38.508], ["M9", 214.334, 41.508], ["M9", 214.334, 79.508], ["M9", 214.334, 82.508], ["M9", 214.334, 85.508], ["M9", 214.334, 88.508], ["M9", 214.334, 91.508], ["M9", 214.334, 129.508], ["M9", 214.334, 132.508], ["M9", 214.334, 135.508], ["M9", 214.334, 138.508], ["M9", 214.334, 141.508], ["M9", 214.334, 179.508], ["M9", 214.334, 182.508], ["M9", 214.334, 185.508], ["M9", 214.334, 188.508], ["M9", 214.334, 191.508], ["M9", 214.334, 229.508], ["M9", 214.334, 232.508], ["M9", 214.334, 235.508], ["M9", 214.334, 238.508], ["M9", 214.334, 241.508], ["M9", 214.334, 279.508], ["M9", 214.334, 282.508], ["M9", 214.334, 285.508], ["M9", 214.334, 288.508], ["M9", 214.334, 291.508], ["M9", 214.334, 329.508], ["M9", 214.334, 332.508], ["M9", 214.334, 335.508], ["M9", 214.334, 338.508], ["M9", 214.334, 341.508], ["M9", 220.334, 29.508], ["M9", 220.334, 32.508], ["M9", 220.334, 35.508], ["M9", 220.334, 38.508], ["M9", 220.334, 41.508], ["M9", 220.334, 79.508], ["M9", 220.334, 82.508], ["M9", 220.334, 85.508], ["M9", 220.334, 88.508], ["M9", 220.334, 91.508], ["M9", 220.334, 129.508], ["M9", 220.334, 132.508], ["M9", 220.334, 135.508], ["M9", 220.334, 138.508], ["M9", 220.334, 141.508], ["M9", 220.334, 179.508], ["M9", 220.334, 182.508], ["M9", 220.334, 185.508], ["M9", 220.334, 188.508], ["M9", 220.334, 191.508], ["M9", 220.334, 229.508], ["M9", 220.334, 232.508], ["M9", 220.334, 235.508], ["M9", 220.334, 238.508], ["M9", 220.334, 241.508], ["M9", 220.334, 279.508], ["M9", 220.334, 282.508], ["M9", 220.334, 285.508], ["M9", 220.334, 288.508], ["M9", 220.334, 291.508], ["M9", 220.334, 329.508], ["M9", 220.334, 332.508], ["M9", 220.334, 335.508], ["M9", 220.334, 338.508], ["M9", 220.334, 341.508],
  ["M9", 256.334, 29.508], ["M9", 256.334, 32.508], ["M9", 256.334, 35.508], ["M9", 256.334, 38.508], ["M9", 256.334, 41.508], ["M9", 256.334, 79.508], ["M9", 256.334, 82.508], ["M9", 256.334, 85.508], ["M9", 256.334, 88.508], ["M9", 256.334, 91.508], ["M9", 256.334, 129.508], ["M9", 256.334, 132.508], ["M9", 256.334, 135.508], ["M9", 256.334, 138.508], ["M9", 256.334, 141.508], ["M9", 256.334, 179.508], ["M9", 256.334, 182.508], ["M9", 256.334, 185.508], ["M9", 256.334, 188.508], ["M9", 256.334, 191.508], ["M9", 256.334, 229.508], ["M9", 256.334, 232.508], ["M9", 256.334, 235.508], ["M9", 256.334, 238.508], ["M9", 256.334, 241.508], ["M9", 256.334, 279.508], ["M9", 256.334, 282.508], ["M9", 256.334, 285.508], ["M9", 256.334, 288.508], ["M9", 256.334, 291.508], ["M9", 256.334, 329.508], ["M9", 256.334, 332.508], ["M9", 256.334, 335.508], ["M9", 256.334, 338.508], ["M9", 256.334, 341.508], ["M9", 262.334, 29.508], ["M9", 262.334, 32.508], ["M9", 262.334, 35.508], ["M9", 262.334, 38.508], ["M9", 262.334, 41.508], ["M9", 262.334, 79.508], ["M9", 262.334, 82.508], ["M9", 262.334, 85.508], ["M9", 262.334, 88.508], ["M9", 262.334, 91.508], ["M9", 262.334, 129.508], ["M9", 262.334, 132.508], ["M9", 262.334, 135.508], ["M9", 262.334, 138.508], ["M9", 262.334, 141.508], ["M9", 262.334, 179.508], ["M9", 262.334, 182.508], ["M9", 262.334, 185.508], ["M9", 262.334, 188.508], ["M9", 262.334, 191.508], ["M9", 262.334, 229.508], ["M9", 262.334, 232.508], ["M9", 262.334, 235.508], ["M9", 262.334, 238.508], ["M9", 262.334, 241.508], ["M9", 262.334, 279.508], ["M9", 262.334, 282.508], ["M9", 262.334, 285.508], ["M9", 262.334, 288.508], ["M9", 262.334, 291.508], ["M9", 262.334, 329.508], ["M9", 262.334, 332.508], ["M9", 262.334, 335.508], ["M9", 262.334, 338.508], ["M9", 262.334, 341.508], ["M9", 268.334, 29.508], ["M9", 268.334, 32.508], ["M9", 268.334, 35.508], ["M9", 268.334, 38.508], ["M9", 268.334, 41.508], ["M9", 268.334, 79.508], ["M9", 268.334, 82.508], ["M9", 268.334, 85.508], ["M9", 268.334, 88.508], ["M9", 268.334, 91.508], ["M9", 268.334, 129.508], ["M9", 268.334, 132.508], ["M9", 268.334, 135.508], ["M9", 268.334, 138.508], ["M9", 268.334, 141.508], ["M9", 268.334, 179.508], ["M9", 268.334, 182.508], ["M9", 268.334, 185.508], ["M9", 268.334, 188.508], ["M9", 268.334, 191.508], ["M9", 268.334, 229.508], ["M9", 268.334, 232.508], ["M9", 268.334, 235.508], ["M9", 268.334, 238.508], ["M9", 268.334, 241.508], ["M9", 268.334, 279.508], ["M9", 268.334, 282.508], ["M9", 268.334, 285.508], ["M9", 268.334, 288.508], ["M9", 268.334, 291.508], ["M9", 268.334, 329.508], ["M9", 268.334, 332.508], ["M9", 268.334, 335.508], ["M9", 268.334, 338.508], ["M9", 268.334, 341.508],
  ["M9", 310.334, 29.508], ["M9", 310.334, 32.508], ["M9", 310.334, 35.508], ["M9", 310.334, 38.508], ["M9", 310.334, 41.508], ["M9", 310.334, 79.508], ["M9", 310.334, 82.508], ["M9", 310.334, 85.508], ["M9", 310.334, 88.508], ["M9", 310.334, 91.508], ["M9", 310.334, 129.508], ["M9", 310.334, 132.508], ["M9", 310.334, 135.508], ["M9", 310.334, 138.508], ["M9", 310.334, 141.508], ["M9", 310.334, 179.508], ["M9", 310.334, 182.508], ["M9", 310.334, 185.508], ["M9", 310.334, 188.508], ["M9", 310.334, 191.508], ["M9", 310.334, 229.508], ["M9", 310.334, 232.508], ["M9", 310.334, 235.508], ["M9", 310.334, 238.508], ["M9", 310.334, 241.508], ["M9", 310.334, 279.508], ["M9", 310.334, 282.508], ["M9", 310.334, 285.508], ["M9", 310.334, 288.508], ["M9", 310.334, 291.508], ["M9", 310.334, 329.508], ["M9", 310.334, 332.508], ["M9", 310.334, 335.508], ["M9", 310.334, 338.508], ["M9", 310.334, 341.508], ["M9", 316.334, 29.508], ["M9", 316.334, 32.508], ["M9", 316.334, 35.508], ["M9", 316.334, 38.508], ["M9", 316.334, 41.508], ["M9", 316.334, 79.508], ["M9", 316.334, 82.508], ["M9", 316.334, 85.508], ["M9", 316.334, 88.508], ["M9", 316.334, 91.508], ["M9", 316.334, 129.508], ["M9", 316.334, 132.508], ["M9", 316.334, 135.508], ["M9", 316.334, 138.508], ["M9", 316.334, 141.508], ["M9", 316.334, 179.508], ["M9", 316.334, 182.508], ["M9", 316.334, 185.508], ["M9", 316.334, 188.508], ["M9", 316.334, 191.508], ["M9", 316.334, 229.508], ["M9", 316.334, 232.508], ["M9", 316.334, 235.508], ["M9", 316.334, 238.508], ["M9", 316.334, 241.508], ["M9", 316.334, 279.508], ["M9", 316.334, 282.508], ["M9", 316.334, 285.508], ["M9", 316.334, 288.508], ["M9", 316.334, 291.508], ["M9", 316.334, 329.508], ["M9", 316.334, 332.508], ["M9", 316.334, 335.508], ["M9", 316.334, 338.508], ["M9", 316.334, 341.508],
  ["M9", 358.334, 29.508], ["M9", 358.334, 32.508], ["M9", 358.334, 35.508], ["M9", 358.334, 38.508], ["M9", 358.334, 41.508], ["M9", 358.334, 79.508], ["M9", 358.334, 82.508], ["M9", 358.334, 85.508], ["M9", 358.334, 88.508], ["M9", 358.334, 91.508], ["M9", 358.334, 129.508], ["M9", 358.334, 132.508], ["M9", 358.334, 135.508], ["M9", 358.334, 138.508], ["M9", 358.334, 141.508], ["M9", 358.334, 179.508], ["M9", 358.334, 182.508], ["M9", 358.334, 185.508], ["M9", 358.334, 188.508], ["M9", 358.334, 191.508], ["M9", 358.334, 229.508], ["M9", 358.334, 232.508], ["M9", 358.334, 235.508], ["M9", 358.334, 238.508], ["M9", 358.334, 241.508], ["M9", 358.334, 279.508], ["M9", 358.334, 282.508], ["M9", 358.334, 285.508], ["M9", 358.334, 288.508], ["M9", 358.334, 291.508], ["M9", 358.334, 329.508], ["M9", 358.334, 332.508], ["M9", 358.334, 335.508], ["M9", 358.334, 338.508], ["M9", 358.334, 341.508], ["M9", 364.334, 29.508], ["M9", 364.334, 32.508], ["M9", 364.334, 35.508], ["M9", 364.334, 38.508], ["M9", 364.334, 41.508], ["M9", 364.334, 79.508], ["M9", 364.334, 82.508], ["M9", 364.334, 85.508], ["M9", 364.334, 88.508], ["M9", 364.334, 91.508], ["M9", 364.334, 129.508], ["M9", 364.334, 132.508], ["M9", 364.334, 135.508], ["M9", 364.334, 138.508], ["M9", 364.334, 141.508], ["M9", 364.334, 179.508], ["M9", 364.334, 182.508], ["M9", 364.334, 185.508], ["M9", 364.334, 188.508], ["M9", 364.334, 191.508], ["M9", 364.334, 229.508], ["M9", 364.334, 232.508], ["M9", 364.334, 235.508], ["M9", 364.334, 238.508], ["M9", 364.334, 241.508], ["M9", 364.334, 279.508], ["M9", 364.334, 282.508], ["M9", 364.334, 285.508], ["M9", 364.334, 288.508], ["M9", 364.334, 291.508], ["M9", 364.334, 329.508], ["M9", 364.334, 332.508], ["M9", 364.334, 335.508], ["M9", 364.334, 338.508], ["M9", 364.334, 341.508], ["M9", 370.334, 29.508], ["M9", 370.334, 32.508], ["M9", 370.334, 35.508], ["M9", 370.334, 38.508], ["M9", 370.334, 41.508], ["M9", 370.334, 79.508], ["M9", 370.334, 82.508], ["M9", 370.334, 85.508], ["M9", 370.334, 88.508], ["M9", 370.334, 91.508], ["M9", 370.334, 129.508], ["M9", 370.334, 132.508], ["M9", 370.334, 135.508], ["M9", 370.334, 138.508], ["M9", 370.334, 141.508], ["M9", 370.334, 179.508], ["M9", 370.334, 182.508], ["M9", 370.334, 185.508], ["M9", 370.334, 188.508], ["M9", 370.334, 191.508], ["M9", 370.334, 229.508], ["M9", 370.334, 232.508], ["M9", 370.334, 235.508], ["M9", 370.334, 238.508], ["M9", 370.334, 241.508], ["M9", 370.334, 279.508], ["M9", 370.334, 282.508], ["M9", 370.334, 285.508], ["M9", 370.334, 288.508], ["M9", 370.334, 291.508], ["M9", 370.334, 329.508], ["M9", 370.334, 332.508], ["M9", 370.334, 335.508], ["M9", 370.334, 338.508], ["M9", 370.334, 341.508],
  ["M9", 406.334, 29.508], ["M9", 406.334, 32.508], ["M9", 406.334, 35.508], ["M9", 406.334, 38.508], ["M9", 406.334, 41.508], ["M9", 406.334, 79.508], ["M9", 406.334, 82.508], ["M9", 406.334, 85.508], ["M9", 406.334, 88.508], ["M9", 406.334, 91.508], ["M9", 406.334, 129.508], ["M9", 406.334, 132.508], ["M9", 406.334, 135.508], ["M9", 406.334, 138.508], ["M9", 406.334, 141.508], ["M9", 406.334, 179.508], ["M9", 406.334, 182.508], ["M9", 406.334, 185.508], ["M9", 406.334, 188.508], ["M9", 406.334, 191.508], ["M9", 406.334, 229.508], ["M9", 406.334, 232.508], ["M9", 406.334, 235.508], ["M9", 406.334, 238.508], ["M9", 406.334, 241.508], ["M9", 406.334, 279.508], ["M9", 406.334, 282.508], ["M9", 406.334, 285.508], ["M9", 406.334, 288.508], ["M9", 406.334, 291.508], ["M9", 406.334, 329.508], ["M9", 406.334, 332.508], ["M9", 406.334, 335.508], ["M9", 406.334, 338.508], ["M9", 406.334, 341.508], ["M9", 412.334, 29.508], ["M9", 412.334, 32.508], ["M9", 412.334, 35.508], ["M9", 412.334, 38.508], ["M9", 412.334, 41.508], ["M9", 412.334, 79.508], ["M9", 412.334, 82.508], ["M9", 412.334, 85.508], ["M9", 412.334, 88.508], ["M9", 412.334, 91.508], ["M9", 412.334, 129.508], ["M9", 412.334, 132.508], ["M9", 412.334, 135.508], ["M9", 412.334, 138.508], ["M9", 412.334, 141.508], ["M9", 412.334, 179.508], ["M9", 412.334, 182.508], ["M9", 412.334, 185.508], ["M9", 412.334, 188.508], ["M9", 412.334, 191.508], ["M9", 412.334, 229.508], ["M9", 412.334, 232.508], ["M9", 412.334, 235.508], ["M9", 412.334, 238.508], ["M9", 412.334, 241.508], ["M9", 412.334, 279.508], ["M9", 412.334, 282.508], ["M9", 412.334, 285.508], ["M9", 412.334, 288.508], ["M9", 412.334, 291.508], ["M9", 412.334, 329.508], ["M9", 412.334, 332.508], ["M9", 412.334, 335.508], ["M9", 412.334, 338.508], ["M9", 412.334, 341.508], ["M9", 418.334, 29.508], ["M9", 418.334, 32.508], ["M9", 418.334, 35.508], ["M9", 418.334, 38.508], ["M9", 418.334, 41.508], ["M9", 418.334, 79.508], ["M9", 418.334, 82.508], ["M9", 418.334, 85.508], ["M9", 418.334, 88.508], ["M9", 418.334, 91.508], ["M9", 418.334, 129.508], ["M9", 418.334, 132.508], ["M9", 418.334, 135.508], ["M9", 418.334, 138.508], ["M9", 418.334, 141.508], ["M9", 418.334, 179.508], ["M9", 418.334, 182.508], ["M9", 418.334, 185.508], ["M9", 418.334, 188.508], ["M9", 418.334, 191.508], ["M9", 418.334, 229.508], ["M9", 418.334, 232.508], ["M9", 418.334, 235.508], ["M9", 418.334, 238.508], ["M9", 418.334, 241.508], ["M9", 418.334, 279.508], ["M9", 418.334, 282.508], ["M9", 418.334, 285.508], ["M9", 418.334, 288.508], ["M9", 418.334, 291.508], ["M9", 418.334, 329.508], ["M9", 418.334, 332.508], ["M9", 418.334, 335.508], ["M9", 418.334, 338.508], ["M9", 418.334, 341.508],
]
sources.VSS = [
  ["M9", 31.334, 29.508], ["M9", 31.334, 32.508], ["M9", 31.334, 35.508], ["M9", 31.334, 38.508], ["M9", 31.334, 41.508], ["M9", 31.334, 79.508], ["M9", 31.334, 82.508], ["M9", 31.334, 85.508], ["M9", 31.334, 88.508], ["M9", 31.334, 91.508], ["M9", 31.334, 129.508], ["M9", 31.334, 132.508], ["M9", 31.334, 135.508], ["M9", 31.334, 138.508], ["M9", 31.334, 141.508], ["M9", 31.334, 179.508], ["M9", 31.334, 182.508], ["M9", 31.334, 185.508], ["M9", 31.334, 188.508], ["M9", 31.334, 191.508], ["M9", 31.334, 229.508], ["M9", 31.334, 232.508], ["M9", 31.334, 235.508], ["M9", 31.334, 238.508], ["M9", 31.334, 241.508], ["M9", 31.334, 279.508], ["M9", 31.334, 282.508], ["M9", 31.334, 285.508], ["M9", 31.334, 288.508], ["M9", 31.334, 291.508], ["M9", 31.334, 329.508], ["M9", 31.334, 332.508], ["M9", 31.334, 335.508], ["M9", 31.334, 338.508], ["M9", 31.334, 341.508], ["M9", 37.334, 29.508], ["M9", 37.334, 32.508], ["M9", 37.334, 35.508], ["M9", 37.334, 38.508], ["M9", 37.334, 41.508], ["M9", 37.334, 79.508], ["M9", 37.334, 82.508], ["M9", 37.334, 85.508], ["M9", 37.334, 88.508], ["M9", 37.334, 91.508], ["M9", 37.334, 129.508], ["M9", 37.334, 132.508], ["M9", 37.334, 135.508], ["M9", 37.334, 138.508], ["M9", 37.334, 141.508], ["M9", 37.334, 179.508], ["M9", 37.334, 182.508], ["M9", 37.334, 185.508], ["M9", 37.334, 188.508], ["M9", 37.334, 191.508], ["M9", 37.334, 229.508], ["M9", 37.334, 232.508], ["M9", 37.334, 235.508], ["M9", 37.334, 238.508], ["M9", 37.334, 241.508], ["M9", 37.334, 279.508], ["M9", 37.334, 282.508], ["M9", 37.334, 285.508], ["M9", 37.334, 288.508], ["M9", 37.334, 291.508], ["M9", 37.334, 329.508], ["M9", 37.334, 332.508], ["M9", 37.334, 335.508], ["M9", 37.334, 338.508], ["M9", 37.334, 341.508], ["M9", 43.334, 29.508], ["M9", 43.334, 32.508], ["M9", 43.334, 35.508], ["M9", 43.334, 38.508], ["M9", 43.334, 41.508], ["M9", 43.334, 79.508], ["M9", 43.334, 82.508], ["M9", 43.334, 85.508], ["M9", 43.334, 88.508], ["M9", 43.334, 91.508], ["M9", 43.334, 129.508], ["M9", 43.334, 132.508], ["M9", 43.334, 135.508], ["M9", 43.334, 138.508], ["M9", 43.334, 141.508], ["M9", 43.334, 179.508], ["M9", 43.334, 182.508], ["M9", 43.334, 185.508], ["M9", 43.334, 188.508], ["M9", 43.334, 191.508], ["M9", 43.334, 229.508], ["M9", 43.334, 232.508], ["M9", 43.334, 235.508], ["M9", 43.334, 238.508], ["M9", 43.334, 241.508], ["M9", 43.334, 279.508], ["M9", 43.334, 282.508], ["M9", 43.334, 285.508], ["M9", 43.334, 288.508], ["M9", 43.334, 291.508], ["M9", 43.334, 329.508], ["M9", 43.334, 332.508], ["M9", 43.334, 335.508], ["M9", 43.334, 338.508], ["M9", 43.334, 341.508],
  ["M9", 85.334, 29.508], ["M9", 85.334, 32.508], ["M9", 85.334, 35.508], ["M9", 85.334, 38.508], ["M9", 85.334, 41.508], ["M9", 85.334, 79.508], ["M9", 85.334, 82.508], ["M9", 85.334, 85.508], ["M9", 85.334, 88.508], ["M9", 85.334, 91.508], ["M9", 85.334, 129.508], ["M9", 85.334, 132.508], ["M9", 85.334, 135.508], ["M9", 85.334, 138.508], ["M9", 85.334, 141.508], ["M9", 85.334, 179.508], ["M9", 85.334, 182.508], ["M9", 85.334, 185.508], ["M9", 85.334, 188.508], ["M9", 85.334, 191.508], ["M9", 85.334, 229.508], ["M9", 85.334, 232.508], ["M9", 85.334, 235.508], ["M9", 85.334, 238.508], ["M9", 85.334, 241.508], ["M9", 85.334, 279.508], ["M9", 85.334, 282.508], ["M9", 85.334, 285.508], ["M9", 85.334, 288.508], ["M9", 85.334, 291.508], ["M9", 85.334, 329.508], ["M9", 85.334, 332.508], ["M9", 85.334, 335.508], ["M9", 85.334, 338.508], ["M9", 85.334, 341.508], ["M9", 91.334, 29.508], ["M9", 91.334, 32.508], ["M9", 91.334, 35.508], ["M9", 91.334, 38.508], ["M9", 91.334, 41.508], ["M9", 91.334, 79.508], ["M9", 91.334, 82.508], ["M9", 91.334, 85.508], ["M9", 91.334, 88.508], ["M9", 91.334, 91.508], ["M9", 91.334, 129.508], ["M9", 91.334, 132.508], ["M9", 91.334, 135.508], ["M9", 91.334, 138.508], ["M9", 91.334, 141.508], ["M9", 91.334, 179.508], ["M9", 91.334, 182.508], ["M9", 91.334, 185.508], ["M9", 91.334, 188.508], ["M9", 91.334, 191.508], ["M9", 91.334, 229.508], ["M9", 91.334, 232.508], ["M9", 91.334, 235.508], ["M9", 91.334, 238.508], ["M9", 91.334, 241.508], ["M9", 91.334, 279.508], ["M9", 91.334, 282.508], ["M9", 91.334, 285.508], ["M9", 91.334, 288.508], ["M9", 91.334, 291.508], ["M9", 91.334, 329.508], ["M9", 91.334, 332.508], ["M9", 91.334, 335.508], ["M9", 91.334, 338.508], ["M9", 91.334, 341.508],
  ["M9", 133.334, 29.508], ["M9", 133.334, 32.508], ["M9", 133.334, 35.508], ["M9", 133.334, 38.508], ["M9", 133.334, 41.508], ["M9", 133.334, 79.508], ["M9", 133.334, 82.508], ["M9", 133.334, 85.508], ["M9", 133.334, 88.508], ["M9", 133.334, 91.508], ["M9", 133.334, 129.508], ["M9", 133.334, 132.508], ["M9", 133.334, 135.508], ["M9", 133.334, 138.508], ["M9", 133.334, 141.508], ["M9", 133.334, 179.508], ["M9", 133.334, 182.508], ["M9", 133.334, 185.508], ["M9", 133.334, 188.508], ["M9", 133.334, 191.508], ["M9", 133.334, 229.508], ["M9", 133.334, 232.508], ["M9", 133.334, 235.508], ["M9", 133.334, 238.508], ["M9", 133.334, 241.508], ["M9", 133.334, 279.508], ["M9", 133.334, 282.508], ["M9", 133.334, 285.508], ["M9", 133.334, 288.508], ["M9", 133.334, 291.508], ["M9", 133.334, 329.508], ["M9", 133.334, 332.508], ["M9", 133.334, 335.508], ["M9", 133.334, 338.508], ["M9", 133.334, 341.508], ["M9", 139.334, 29.508], ["M9", 139.334, 32.508], ["M9", 139.334, 35.508], ["M9", 139.334, 38.508], ["M9", 139.334, 41.508], ["M9", 139.334, 79.508], ["M9", 139.334, 82.508], ["M9", 139.334, 85.508], ["M9", 139.334, 88.508], ["M9", 139.334, 91.508], ["M9", 139.334, 129.508], ["M9", 139.334, 132.508], ["M9", 139.334, 135.508], ["M9", 139.334, 138.508], ["M9", 139.334, 141.508], ["M9", 139.334, 179.508], ["M9", 139.334, 182.508], ["M9", 139.334, 185.508], ["M9", 139.334, 188.508], ["M9", 139.334, 191.508], ["M9", 139.334, 229.508], ["M9", 139.334, 232.508], ["M9", 139.334, 235.508], ["M9", 139.334, 238.508], ["M9", 139.334, 241.508], ["M9", 139.334, 279.508], ["M9", 139.334, 282.508], ["M9", 139.334, 285.508], ["M9", 139.334, 288.508], ["M9", 139.334, 291.508], ["M9", 139.334, 329.508], ["M9", 139.334, 332.508], ["M9", 139.334, 335.508], ["M9", 139.334, 338.508], ["M9", 139.334, 341.508], ["M9", 145.334, 29.508], ["M9", 145.334, 32.508], ["M9", 145.334, 35.508], ["M9", 145.334, 38.508], ["M9", 145.334, 41.508], ["M9", 145.334, 79.508], ["M9", 145.334, 82.508], ["M9", 145.334, 85.508], ["M9", 145.334, 88.508], ["M9", 145.334, 91.508], ["M9", 145.334, 129.508], ["M9", 145.334, 132.508], ["M9", 145.334, 135.508], ["M9", 145.334, 138.508], ["M9", 145.334, 141.508], ["M9", 145.334, 179.508], ["M9", 145.334, 182.508], ["M9", 145.334, 185.508], ["M9", 145.334, 188.508], ["M9", 145.334, 191.508], ["M9", 145.334, 229.508], ["M9", 145.334, 232.508], ["M9", 145.334, 235.508], ["M9", 145.334, 238.508], ["M9", 145.334, 241.508], ["M9", 145.334, 279.508], ["M9", 145.334, 282.508], ["M9", 145.334, 285.508], ["M9", 145.334, 288.508], ["M9", 145.334, 291.508], ["M9", 145.334, 329.508], ["M9", 145.334, 332.508], ["M9", 145.334, 335.508], ["M9", 145.334, 338.508], ["M9", 145.334, 341.508],
  ["M9", 181.334, 29.508], ["M9", 181.334, 32.508], ["M9", 181.334, 35.508], ["M9", 181.334, 38.508], ["M9", 181.334, 41.508], ["M9", 181.334, 79.508], ["M9", 181.334, 82.508], ["M9", 181.334, 85.508], ["M9", 181.334, 88.508], ["M9", 181.334, 91.508], ["M9", 181.334, 129.508], ["M9", 181.334, 132.508], ["M9", 181.334, 135.508], ["M9", 181.334, 138.508], ["M9", 181.334, 141.508], ["M9", 181.334, 179.508], ["M9", 181.334, 182.508], ["M9", 181.334, 185.508], ["M9", 181.334, 188.508], ["M9", 181.334, 191.508], ["M9", 181.334, 229.508], ["M9", 181.334, 232.508], ["M9", 181.334, 235.508], ["M9", 181.334, 238.508], ["M9", 181.334, 241.508], ["M9", 181.334, 279.508], ["M9", 181.334, 282.508], ["M9", 181.334, 285.508], ["M9", 181.334, 288.508], ["M9", 181.334, 291.508], ["M9", 181.334, 329.508], ["M9", 181.334, 332.508], ["M9", 181.334, 335.508], ["M9", 181.334, 338.508], ["M9", 181.334, 341.508], ["M9", 187.334, 29.508], ["M9", 187.334, 32.508], ["M9", 187.334, 35.508], ["M9", 187.334, 38.508], ["M9", 187.334, 41.508], ["M9", 187.334, 79.508], ["M9", 187.334, 82.508], ["M9", 187.334, 85.508], ["M9", 187.334, 88.508], ["M9", 187.334, 91.508], ["M9", 187.334, 129.508], ["M9", 187.334, 132.508], ["M9", 187.334, 135.508], ["M9", 187.334, 138.508], ["M9", 187.334, 141.508], ["M9", 187.334, 179.508], ["M9", 187.334, 182.508], ["M9", 187.334, 185.508], ["M9", 187.334, 188.508], ["M9", 187.334, 191.508], ["M9", 187.334, 229.508], ["M9", 187.334, 232.508], ["M9", 187.334, 235.508], ["M9", 187.334, 238.508], ["M9", 187.334, 241.508], ["M9", 187.334, 279.508], ["M9", 187.334, 282.508], ["M9", 187.334, 285.508], ["M9", 187.334, 288.508], ["M9", 187.334, 291.508], ["M9", 187.334, 329.508], ["M9", 187.334, 332.508], ["M9", 187.334, 335.508], ["M9", 187.334, 338.508], ["M9", 187.334, 341.508], ["M9", 193.334, 29.508], ["M9", 193.334, 32.508], ["M9", 193.334, 35.508], ["M9", 193.334, 38.508], ["M9", 193.334, 41.508], ["M9", 193.334, 79.508], ["M9", 193.334, 82.508], ["M9", 193.334, 85.508], ["M9", 193.334, 88.508], ["M9", 193.334, 91.508], ["M9", 193.334, 129.508], ["M9", 193.334, 132.508], ["M9", 193.334, 135.508], ["M9", 193.334, 138.508], ["M9", 193.334, 141.508], ["M9", 193.334, 179.508], ["M9", 193.334, 182.508], ["M9", 193.334, 185.508], ["M9", 193.334, 188.508], ["M9", 193.334, 191.508], ["M9", 193.334, 229.508], ["M9", 193.334, 232.508], ["M9", 193.334, 235.508], ["M9", 193.334, 238.508], ["M9", 193.334, 241.508], ["M9", 193.334, 279.508], ["M9", 193.334, 282.508], ["M9", 193.334, 285.508], ["M9", 193.334, 288.508], ["M9", 193.334, 291.508], ["M9", 193.334, 329.508], ["M9", 193.334, 332.508], ["M9", 193.334, 335.508], ["M9", 193.334, 338.508], ["M9", 193.334, 341.508],
  ["M9", 235.334, 29.508], ["M9", 235.334, 32.508], ["M9", 235.334, 35.508], ["M9", 235.334, 38.508], ["M9", 235.334, 41.508], ["M9", 235.334, 79.508], ["M9", 235.334, 82.508], ["M9", 235.334, 85.508], ["M9", 235.334, 88.508], ["M9", 235.334, 91.508], ["M9", 235.334, 129.508], ["M9", 235.334, 132.508], ["M9", 235.334, 135.508], ["M9", 235.334, 138.508], ["M9", 235.334, 141.508], ["M9", 235.334, 179.508], ["M9", 235.334, 182.508], ["M9", 235.334, 185.508], ["M9", 235.334, 188.508], ["M9", 235.334, 191.508], ["M9", 235.334, 229.508], ["M9", 235.334, 232.508], ["M9", 235.334, 235.508], ["M9", 235.334, 238.508], ["M9", 235.334, 241.508], ["M9", 235.334, 279.508], ["M9", 235.334, 282.508], ["M9", 235.334, 285.508], ["M9", 235.334, 288.508], ["M9", 235.334, 291.508], ["M9", 235.334, 329.508], ["M9", 235.334, 332.508], ["M9", 235.334, 335.508], ["M9", 235.334, 338.508], ["M9", 235.334, 341.508], ["M9", 241.334, 29.508], ["M9", 241.334, 32.508], ["M9", 241.334, 35.508], ["M9", 241.334, 38.508], ["M9", 241.334, 41.508], ["M9", 241.334, 79.508], ["M9", 241.334, 82.508], ["M9", 241.334, 85.508], ["M9", 241.334, 88.508], ["M9", 241.334, 91.508], ["M9", 241.334, 129.508], ["M9", 241.334, 132.508], ["M9", 241.334, 135.508], ["M9", 241.334, 138.508], ["M9", 241.334, 141.508], ["M9", 241.334, 179.508], ["M9", 241.334, 182.508], ["M9", 241.334, 185.508], ["M9", 241.334, 188.508], ["M9", 241.334, 191.508], ["M9", 241.334, 229.508], ["M9", 241.334, 232.508], ["M9", 241.334, 235.508], ["M9", 241.334, 238.508], ["M9", 241.334, 241.508], ["M9", 241.334, 279.508], ["M9", 241.334, 282.508], ["M9", 241.334, 285.508], ["M9", 241.334, 288.508], ["M9", 241.334, 291.508], ["M9", 241.334, 329.508], ["M9", 241.334, 332.508], ["M9", 241.334, 335.508], ["M9", 241.334, 338.508], ["M9", 241.334, 341.508],
  ["M9", 283.334, 29.508], ["M9", 283.334, 32.508], ["M9", 283.334, 35.508], ["M9", 283.334, 38.508], ["M9", 283.334, 41.508], ["M9", 283.334, 79.508], ["M9", 283.334, 82.508], ["M9", 283.334, 85.508], ["M9", 283.334, 88.508], ["M9", 283.334, 91.508], ["M9", 283.334, 129.508], ["M9", 283.334, 132.508], ["M9", 283.334, 135.508], ["M9", 283.334, 138.508], ["M9", 283.334, 141.508], ["M9", 283.334, 179.508], ["M9", 283.334, 182.508], ["M9", 283.334, 185.508], ["M9", 283.334, 188.508], ["M9", 283.334, 191.508], ["M9", 283.334, 229.508], ["M9", 283.334, 232.508], ["M9", 283.334, 235.508], ["M9", 283.334, 238.508], ["M9", 283.334, 241.508], ["M9", 283.334, 279.508], ["M9", 283.334, 282.508], ["M9", 283.334, 285.508], ["M9", 283.334, 288.508], ["M9", 283.334, 291.508], ["M9", 283.334, 329.508], ["M9", 283.334, 332.508], ["M9", 283.334, 335.508], ["M9", 283.334, 338.508], ["M9", 283.334, 341.508], ["M9", 289.334, 29.508], ["M9", 289.334, 32.508], ["M9", 289.334, 35.508], ["M9", 289.334, 38.508], ["M9", 289.334, 41.508], ["M9", 289.334, 79.508], ["M9", 289.334, 82.508], ["M9", 289.334, 85.508], ["M9", 289.334, 88.508], ["M9", 289.334, 91.508], ["M9", 289.334, 129.508], ["M9", 289.334, 132.508], ["M9", 289.334, 135.508], ["M9", 289.334, 138.508], ["M9", 289.334, 141.508], ["M9", 289.334, 179.508], ["M9", 289.334, 182.508], ["M9", 289.334, 185.508], ["M9", 289.334, 188.508], ["M9", 289.334, 191.508], ["M9", 289.334, 229.508], ["M9", 289.334, 232.508], ["M9", 289.334, 235.508], ["M9", 289.334, 238.508], ["M9", 289.334, 241.508], ["M9", 289.334, 279.508], ["M9", 289.334, 282.508], ["M9", 289.334, 285.508], ["M9", 289.334, 288.508], ["M9", 289.334, 291.508], ["M9", 289.334, 329.508], ["M9", 289.334, 332.508], ["M9", 289.334, 335.508], ["M9", 289.334, 338.508], ["M9", 289.334, 341.508], ["M9", 295.334, 29.508], ["M9", 295.334, 32.508], ["M9", 295.334, 35.508], ["M9", 295.334, 38.508], ["M9", 295.334, 41.508], ["M9", 295.334, 79.508], ["M9", 295.334, 82.508], ["M9", 295.334, 85.508], ["M9", 295.334, 88.508], ["M9", 295.334, 91.508], ["M9", 295.334, 129.508], ["M9", 295.334, 132.508], ["M9", 295.334, 135.508], ["M9", 295.334, 138.508], ["M9", 295.334, 141.508], ["M9", 295.334, 179.508], ["M9", 295.334, 182.508], ["M9", 295.334, 185.508], ["M9", 295.334, 188.508], ["M9", 295.334, 191.508], ["M9", 295.334, 229.508], ["M9", 295.334, 232.508], ["M9", 295.334, 235.508], ["M9", 295.334, 238.508], ["M9", 295.334, 241.508], ["M9", 295.334, 279.508], ["M9", 295.334, 282.508], ["M9", 295.334, 285.508], ["M9", 295.334, 288.508], ["M9", 295.334, 291.508], ["M9", 295.334, 329.508], ["M9", 295.334, 332.508], ["M9", 295.334, 335.508], ["M9", 295.334, 338.508], ["M9", 295.334, 341.508],
  ["M9", 331.334, 29.508], ["M9", 331.334, 32.508], ["M9", 331.334, 35.508], ["M9", 331.334, 38.508], ["M9", 331.334, 41.508], ["M9", 331.334, 79.508], ["M9", 331.334, 82.508], ["M9", 331.334, 85.508], ["M9", 331.334, 88.508], ["M9", 331.334, 91.508], ["M9", 331.334, 129.508], ["M9", 331.334, 132.508], ["M9", 331.334, 135.508], ["M9", 331.334, 138.508], ["M9", 331.334, 141.508], ["M9", 331.334, 179.508], ["M9", 331.334, 182.508], ["M9", 331.334, 185.508], ["M9", 331.334, 188.508], ["M9", 331.334, 191.508], ["M9", 331.334, 229.508], ["M9", 331.334, 232.508], ["M9", 331.334, 235.508], ["M9", 331.334, 238.508], ["M9", 331.334, 241.508], ["M9", 331.334, 279.508], ["M9", 331.334, 282.508], ["M9", 331.334, 285.508], ["M9", 331.334, 288.508], ["M9", 331.334, 291.508], ["M9", 331.334, 329.508], ["M9", 331.334, 332.508], ["M9", 331.334, 335.508], ["M9", 331.334, 338.508], ["M9", 331.334, 341.508], ["M9", 337.334, 29.508], ["M9", 337.334, 32.508], ["M9", 337.334, 35.508], ["M9", 337.334, 38.508], ["M9", 337.334, 41.508], ["M9", 337.334, 79.508], ["M9", 337.334, 82.508], ["M9", 337.334, 85.508], ["M9", 337.334, 88.508], ["M9", 337.334, 91.508], ["M9", 337.334, 129.508], ["M9", 337.334, 132.508], ["M9", 337.334, 135.508], ["M9", 337.334, 138.508], ["M9", 337.334, 141.508], ["M9", 337.334, 179.508], ["M9", 337.334, 182.508], ["M9", 337.334, 185.508], ["M9", 337.334, 188.508], ["M9", 337.334, 191.508], ["M9", 337.334, 229.508], ["M9", 337.334, 232.508], ["M9", 337.334, 235.508], ["M9", 337.334, 238.508], ["M9", 337.334, 241.508], ["M9", 337.334, 279.508], ["M9", 337.334, 282.508], ["M9", 337.334, 285.508], ["M9", 337.334, 288.508], ["M9", 337.334, 291.508], ["M9", 337.334, 329.508], ["M9", 337.334, 332.508], ["M9", 337.334, 335.508], ["M9", 337.334, 338.508], ["M9", 337.334, 341.508], ["M9", 343.334, 29.508], ["M9", 343.334, 32.508], ["M9", 343.334, 35.508], ["M9", 343.334, 38.508], ["M9", 343.334, 41.508], ["M9", 343.334, 79.508], ["M9", 343.334, 82.508], ["M9", 343.334, 85.508], ["M9", 343.334, 88.508], ["M9", 343.334, 91.508], ["M9", 343.334, 129.508], ["M9", 343.334, 132.508], ["M9", 343.334, 135.508], ["M9", 343.334, 138.508], ["M9", 343.334, 141.508], ["M9", 343.334, 179.508], ["M9", 343.334, 182.508], ["M9", 343.334, 185.508], ["M9", 343.334, 188.508], ["M9", 343.334, 191.508], ["M9", 343.334, 229.508], ["M9", 343.334, 232.508], ["M9", 343.334, 235.508], ["M9", 343.334, 238.508], ["M9", 343.334, 241.508], ["M9", 343.334, 279.508], ["M9", 343.334, 282.508], ["M9", 343.334, 285.508], ["M9", 343.334, 288.508], ["M9", 343.334, 291.508], ["M9", 343.334, 329.508], ["M9", 343.334, 332.508], ["M9", 343.334, 335.508], ["M9", 343.334, 338.508], ["M9", 343.334, 341.508],
  ["M9", 385.334, 29.508], ["M9", 385.334, 32.508], ["M9", 385.334, 35.508], ["M9", 385.334, 38.508], ["M9", 385.334, 41.508], ["M9", 385.334, 79.508], ["M9", 385.334, 82.508], ["M9", 385.334, 85.508], ["M9", 385.334, 88.508], ["M9", 385.334, 91.508], ["M9", 385.334, 129.508], ["M9", 385.334, 132.508], ["M9", 385.334, 135.508], ["M9", 385.334, 138.508], ["M9", 385.334, 141.508], ["M9", 385.334, 179.508], ["M9", 385.334, 182.508], ["M9", 385.334, 185.508], ["M9", 385.334, 188.508], ["M9", 385.334, 191.508], ["M9", 385.334, 229.508], ["M9", 385.334, 232.508], ["M9", 385.334, 235.508], ["M9", 385.334, 238.508], ["M9", 385.334, 241.508], ["M9", 385.334, 279.508], ["M9", 385.334, 282.508], ["M9", 385.334, 285.508], ["M9", 385.334, 288.508], ["M9", 385.334, 291.508], ["M9", 385.334, 329.508], ["M9", 385.334, 332.508], ["M9", 385.334, 335.508], ["M9", 385.334, 338.508], ["M9", 385.334, 341.508], ["M9", 391.334, 29.508], ["M9", 391.334, 32.508], ["M9", 391.334, 35.508], ["M9", 391.334, 38.508], ["M9", 391.334, 41.508], ["M9", 391.334, 79.508], ["M9", 391.334, 82.508], ["M9", 391.334, 85.508], ["M9", 391.334, 88.508], ["M9", 391.334, 91.508], ["M9", 391.334, 129.508], ["M9", 391.334, 132.508], ["M9", 391.334, 135.508], ["M9", 391.334, 138.508], ["M9", 391.334, 141.508], ["M9", 391.334, 179.508], ["M9", 391.334, 182.508], ["M9", 391.334, 185.508], ["M9", 391.334, 188.508], ["M9", 391.334, 191.508], ["M9", 391.334, 229.508], ["M9", 391.334, 232.508], ["M9", 391.334, 235.508], ["M9", 391.334, 238.508], ["M9", 391.334, 241.508], ["M9", 391.334, 279.508], ["M9", 391.334, 282.508], ["M9", 391.334, 285.508], ["M9", 391.334, 288.508], ["M9", 391.334, 291.508], ["M9", 391.334, 329.508], ["M9", 391.334, 332.508], ["M9", 391.334, 335.508], ["M9", 391.334, 338.508], ["M9", 391.334, 341.508],
]
