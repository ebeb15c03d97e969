Floorplan
=========

Kriens-ATTN is laid out on two levels. Four copies of the hardened tile
``head_tile`` stand in a row along the south edge of the top level
``kriens_attn``, tile 0 at the west. The hub above them holds the query
store and its crossbar, the ranker, the layer controller and the APB
registers, and the 1.4:1 shape leaves a strip west of the tile row. K and
V rows go from ingress straight to the tiles, Q rows and output rows pass
through the query store, and egress reads the store.

.. figure:: images/kriens_attn_routed.png
   :width: 600
   :alt: Routed top level, one pair of store macros over each tile

   The routed top of release 1.5 (layout R19), north up: each pair of
   query-store macros stands over its own tile, the ranking macro west of
   them, and the register bands and regions drawn grey.

The top is built in one of several outlines, which make's ``OUTLINE``
names. ``aligned`` is the design's outline from release 1.3. ``wide`` is
release 1.2's (529.956 x 378.540 um, the store's pairs back to back in
the hub's middle) and stays buildable, as do ``spaced`` and ``beside``,
the two other arrangements that were tried on the same die (record "Hub
arrangement"), and ``compact``, the deeper hubs of runs K1 to K15.

Outline
-------

The tiles block M1 to M7 under their row and the store's macros block M1
to M4, so every east-west wire on M2 and M4 runs in the depth between the
store and the tiles, and over the macros only M6 runs east to west. The
hub is 159.8 um deep, the deepest whose die stays within 170,000 um2 at
1.4:1 on the placement grid (0.054 um sites, 0.27 um rows, 1.08 um core
margins): the die is 487.620 x 348.300 um (169,838 um2) and the strip west
of tile 0 is 66.0 um wide.

Release 1.2's routed top showed what fills that depth (record "Hub
arrangement"). The four banks' read data to the four tiles' forward
registers run 100 to 165 um east to west just under the bank bands, and
ingress's rows and the write bus's mux run just above the tile bands. The
worst north-south cut (x = 300 um) carried 2,671 wires against 7,325 free
tracks. On the smaller die each pair of the store stands over its own
tile, so that a bank's leg to its tile runs north to south, and the gaps
between the pairs are open on every layer. The hub model
(``scripts/hub_model.py``) predicts the cuts of this arrangement from the
netlist's buses and the units' places in the placed layout:

.. list-table::
   :header-rows: 1

   * - Cut
     - Model, wires on M2, M4, M6
     - Use after the router's 25% reserve
     - Router's own wires (R16)
   * - x = 230 um, across pair 1's macros
     - 1,183, 1,105, 1,068
     - 94%, 95%, 61%
     - 2,485 (59% of the three layers)
   * - x = 280 um, the gap between pairs 1 and 2
     - 1,165, 1,091, 772
     - 44%, 44%, 44%
     - 2,806 (41%)
   * - y = 240 um, the worst east-west cut (M3, M5, M7)
     - 1,785, 1,268, 946
     - 18%, 18%, 18%
     - not counted

The model counts 1.35 times the router's wires at x = 230 um, as it
counted 1.6 times on release 1.2 (the cuts rank alike, Spearman 0.93).
Its ranking of row bands does not agree with the router's on either of
the layouts that it was checked on, so the rows are judged on the
router's own congestion map. The final global route of R19 ends with 5
gcells one track over the router's adjusted capacity (75% of each edge's
free tracks), all in the egress area's horizontal band, and detailed
routing ends with no violation. R18 ended 1 over, and R17 2 over on 2 gcell
edges, with no edge holding more wires than its free tracks. Release 1.2's top
ended 4 over (R15) and release 1.1's 2 over (R12); the record gives the
runs and why the last few tracks move with any change.

Tile row and channels
---------------------

The tiles stand on the south edge of the core, pin edge up, with the row
against a 4.9 um strip at the east end. Each tile starts on an M5 track so
that its pins fall on the top's tracks, and the channels between the tiles
are 10.04 um, free of cells up to 2 um above the tiles, as are the east
strip and a 2 um halo west of tile 0. The tile ports, about 2,600 nets,
cross the row's north edge against 36.4 vertical tracks per um on M5 and
M7, far below capacity.

Query store and ranking macro
-----------------------------

The eight query-store macros, each 16.72 x 84.0 um, stand along the hub's
north edge as four pairs, pair h centred over tile h. In each pair the
west macro (``u_high``) is unmirrored and the east macro (``u_low``)
mirrored (MY), so that they stand back to back and their pins face the
gaps on either side of the pair, 73.2 um wide between pairs. Facing each
other across a channel, the two macros' 530 pins came out of the
channel's mouth, which stayed at 100% of the router's capacity (run A7).
A pair's x is on whole database units, so the two macros abut exactly.

The ranking macro, 8.36 x 42.0 um, stands against the north edge 28 um
west of pair 0, unmirrored, its pins facing west towards the ranker, the
layer controller and egress, which share its masks. The longest bank-to-tile
legs, bank 3 to tile 0's forward register and bank 0 to tile 3's, run 320
um east to west between the bands' middles and 254 to 266 um between the
registers' middles in R16, each a register-to-register stage of its own.
Every macro keeps a 2 um halo free of cells.

Register bands
--------------

Each tile's input, capture and forward registers and each bank's
registers are held in bands, so that the crossbar follows the tiles'
order.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Band
     - Registers
     - Place
   * - Tile side, one a tile
     - Input and capture registers of tile h (``g_hub[h].in_row``,
       ``g_hub[h].capture_row``), and the write bus register's slice h
       (``u_store.bus_data[64h +: 64]``)
     - Over tile h, from 2 um above its edge, 20 um deep, as wide as the
       tile
   * - Bank side, one a bank
     - Registers of bank h (``u_store.g_bank[h]``) and tile h's forward
       register (``g_hub[h].forward_row``)
     - Under pair h, 20 um deep, ending 10 um below the store, as wide as
       tile h
   * - Ingress landing
     - ``u_ingress.land_data``, ``ready_*``, ``landed``
     - The strip west of tile 0
   * - Egress
     - ``u_egress``
     - The hub west of the ranking macro

The write bus register's slices stand by the capture registers that feed
it, which took its mux out of the rows between the bands (run A5). The
bank bands end 10 um below the store, so that the wires out of the pin
edges spread before they reach the bands (runs A5, A6 and A19). The beat
register, the egress return register, the ranker and the layer controller
are left to the placer, which is set to a density of 0.45 with two free
sites beside each cell. At 0.35 the crossbar's logic filled the gaps
beside the pairs and joined across them over the macros' south ends, and
at 0.25 it spread further (runs A4, A8 and A15). After the repairs that
follow global routing the whole design is routed again
(``global_route_final.tcl``).

Pins
----

All signal pins of the top stand on the west and north edges. Pins on the
west edge are on M4 and pins on the north edge on M5.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Ports
     - Place (R16)
     - Pins
   * - ``npu_in_*``, ``rst_n``
     - West edge, along the west strip (y 165.6 to 190.4 um)
     - 259
   * - ``npu_out_*``
     - West edge, along the hub (y 214.9 to 263.3 um)
     - 268
   * - ``apb_*``, ``pclk``, ``presetn``
     - North edge, west of the ranking macro (x 2.0 to 59.1 um)
     - 83
   * - ``scan_*``
     - North edge, east of the middle (x 243.9 to 477.6 um)
     - 35
   * - ``clk``
     - North edge, 2 um from the north-east corner
     - 1

Ingress's ports stand along the west strip, beside its landing
registers, and egress's along the hub beside egress. The core reset sits
with ingress because its raw path gates ``npu_in_ready`` and
``npu_out_valid`` within one period. With the pairs spread over the tile
row, the north edge west of the store is the only stretch with room below
it for the APB registers.

Power grid
----------

Both levels have 0.018 um M1 and M2 rails on every row.

.. list-table::
   :header-rows: 1
   :widths: 10 48 42

   * - Layer
     - Hub and west strip
     - Tile
   * - M5
     - 0.12 um straps, a VDD and VSS pair every 5.4 um
     - Same as the hub
   * - M6
     - 0.288 um straps, a pair every 10.8 um
     - 0.288 um straps, a pair every 5.4 um
   * - M7
     - 0.544 um straps, a pair every 21.6 um
     - 0.544 um straps, a pair every 10.8 um, the tile's supply pins
   * - M8, M9
     - 1.96 um straps, VDD and VSS in turn every 3 um, over the whole die
     - None

M6 is the only horizontal layer over the query store, so the hub's M6
straps stand at twice the tile's pitch. The hub's M5 to M7 straps stop at
the tiles, whose outlines block M1 to M7, and the M8 mesh joins the tiles'
M7 pins from above. Since the tiles' whole current comes down through M8
and M9, both are near-solid meshes. The vias from M6 up to M9 set their own cut
pitches, because the default via arrays break the cut spacing rules of V6
to V8.

The store macros bring their supply on M4 rails across their width, and
the hub's M5 straps pick them up. The ranking macro is only 8.36 um wide,
so the hub's M7 straps at 21.6 um miss it or cross it once. It therefore
has M5, M6 and M7 straps of its own over its whole area, up to M8.

The supply comes from the SoC's bump array, modelled as 16 um pads on M9,
50 um apart in each direction for each rail, with the VDD and VSS columns
25 um apart. The bump grid is centred on the die, with as many rows as the
die's height holds whole 50 um steps and as many columns as its width
holds whole 25 um steps, the first column VDD. The M9 mesh is laid so that
a VDD strap lies under every VDD column. Each pad feeds every strap of its
rail that lies wholly under it, at five points 3 um apart along the pad.
``scripts/feed_points.py`` writes these points from the final DEF into the
top's sign-off configuration. The aligned outline gives 6 rows and 19
columns, 60 VDD and 54 VSS pads (release 1.2's wide die: 7 rows and 21
columns, 77 and 70), 8 to 9% fewer pads per area. The same 27 VDD and 24
VSS pads stand over the tile row, and the top's drop on R19 is 1.58% on
VDD and 1.59% on VSS.

Clock trunk and balance
-----------------------

The ``clk`` port stands at the north-east corner. ``clock_trunk.tcl``
builds a trunk of SLVT buffers, at most 100 um apart, down the hub's east
end and west along the branch strip between the tiles' halo and the store,
to a central tap halfway between the clock pins of tiles 1 and 2. From the
tap, balanced branches run along the strip.

* A tile branch drives a buffer between tiles 0 and 1 and one between
  tiles 2 and 3, and each of those drives a buffer just above each of its
  two tile clock pins.
* A hub branch drives a tap in each quarter of the hub. The quarters are
  split at the midpoints between the tile clock pins, and each tap stands
  at the middle of its quarter's sinks, off the macros.
* Two gate branches, west and east, carry the hub's clock gates, each gate
  moved to the middle of its registers. On a quarter's tree a gate's
  registers came a whole tree's depth late (run C2).

Trunk and branch nets run on M6 and M7 with double width and spacing. The
tree builder then builds the trees below the quarter taps, the gate
branches and each clock gate, and the ``pclk`` tree below its root buffer.

``clock_balance.tcl`` then brings the hub level with the tiles' sinks,
whose mean arrival is that at the tile clock pins plus the tile's own mean
insertion from its clock pin, set in the flow to 183.5 ps (the flat timing
of run R14 gave 182.6 ps from the tile's clock input buffer, which stands
at the pin so that the tile's insertion does not depend on its driver).
Each quarter tap and each clock gate is measured by the mean
arrival at its sinks, nominal at the slow corner. While any is more than
10 ps late, both tile branches get a delay buffer. Each that is more than
5 ps early then gets delay buffers ahead of it, and the step fails if any
stays more than 20 ps off. The procedures are in ``clock_branches.tcl``.

On placement estimates the branches stood within 10 ps, but once routed
they spread from 13 ps early to 18 ps late (run R8), since the trunk's M6
and M7 wires came faster than estimated and each gated branch moved by its
own wires. ``clock_rebalance.tcl`` therefore routes the design globally
before the global-route stage, balances the branches again on those wires
(each round's new nets routed incrementally), and the stage's own route and
repairs follow on the balanced tree.

Detailed routing still moves each branch by -5 to +17 ps against the
global route, and a delay buffer is a step of some 25 ps, so the release
1.2 candidate ended with branches from 14 ps early to 12 ps late.
``clock_trim.tcl`` therefore measures every branch on the extracted wires
of the detailed route and swaps the threshold voltage of the cells that the
branch alone passes through (its delay buffers, which are LVT for this, its
clock gate or tap, and the buffers that its root alone drives) until it is
within 3 ps of the tile sinks' mean. The tile pin buffers are trimmed to
the latest pin the same way. No wire changes, and timing is repaired
afterwards. The tile trims its own clock gates' branches to its registers'
mean in the same way.

``pclk`` has no trunk. Its port at the north edge drives one root buffer,
and the tree builder builds the rest. The two clock gates of the APB side
(``u_cfg_sync.u_gate_hold`` for the configuration's holding flops and
``u_cfg_sync.u_gate_status`` for the status copy) would hang on leaves of
that tree, and their 383 registers would then come a whole tree's depth
after the 348 others. Once the tree is built, ``pclk_gates.tcl`` moves each
gate's clock input up to the net that the root buffer drives and delays
whichever side then comes first by delay buffers ahead of its roots, until
the means of the gated and the free registers are within 5 ps on placement
estimates. On R19 the free side took three delay buffers, and on the
extracted wires the gated registers came at 198.7 ps and the free ones at
202.9 ps.

Tile
----

.. figure:: images/head_tile_routed.png
   :width: 300
   :alt: Routed tile, key macros west, value macros east, score pair south

   The routed tile of release 1.2 (layout T13), north up.

All four copies share one outline of 96.667 x 187.394 um (18,115 um2)
with a core of 94.50 x 185.22 um, set at RTL freeze by 53% starting
utilization of cells and macros and fixed since. The key macros stand
stacked on the west edge, mirrored so that their pins face east, and the
value macros stacked on the east edge with their pins facing west. Two M4
pitches separate the macros of each stack, because the lowest pin of a
macro lies closer to an abutting macro's obstruction than M4 allows. The
score macros stand back to back at the south end of the middle column,
pins facing the key and value columns, since facing each other they would
leave rows too narrow for taps on one side. The datapath fills the middle
column. All signal pins are on the north edge on M5, with the clock pin in
its middle. The tile routes signals up to M6 and brings its supply up to
its M7 pins.

Spare cells
-----------

Spare clusters stand on a grid centred on each core, 21 x 27 um in the
tile and 50 x 50 um at the top, wherever the grid point lies on a free row
with logic within reach. A second pass adds clusters where logic lies
within reach but no cluster within four fifths of it. The aligned top's
grid is 40 x 40 um, since on the 50 um grid only two clusters lay within
reach of the APB registers between the ranking macro and pair 0, and the
top's trial change found too few spares there (R16). On R19 47 clusters
hold 1.97% of the placed cells, and the farthest cell stands 40.2 um from
its nearest cluster. No cluster stands on a macro or its
halo. In the
tile the 21 clusters fill the middle column and the corners beside the
score macros. The release pictures mark each cluster in yellow.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Top die and shape
     - 487.620 x 348.300 um (169,838 um2), 1.4000:1
   * - Hub, west strip
     - 159.8 um deep, 66.0 um
   * - Channels between the tiles, east strip
     - 10.04 um each, 4.89 um
   * - Gaps between the store's pairs
     - 73.2 um
   * - Top cells, placed, with taps and spares
     - 41,233 once routed and repaired, with 812 spares (R19)
   * - Global route, detailed route
     - 5 gcells one track over the adjusted capacity; 0 violations (R19)
   * - Clock trunk
     - 4 stages over 327.5 um, branch strip at y 224.9 um (R17); flat
       insertion 498.5 ps, skew 86.9 ps (R19)
   * - ``pclk`` tree
     - root buffer at the port, both clock gates on its net, 3 delay
       buffers ahead of the free side; flat insertion 217.5 ps, skew
       43.9 ps (R19)
   * - Tile cells, placed
     - 23,246 once routed, with taps and 357 spares (T13)
