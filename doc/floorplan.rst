Floorplan
=========

Kriens-ATTN is laid out on two levels. Four copies of the hardened tile
``head_tile`` stand in a row along the south edge of the top level
``kriens_attn``, tile 0 at the west. The hub above them holds the query
store and its crossbar, the ranker, the layer controller and the APB
registers, and the 1.4:1 shape leaves a strip west of the tile row. The
floorplan follows the data flow. K and V rows go from ingress straight to
the tiles, Q rows and output rows pass through the query store, and egress
reads the store.

.. figure:: images/kriens_attn_routed.png
   :width: 600
   :alt: Routed top level, store along the north edge, tiles along the south

   The routed top of release 1.2 (layout R15), north up. The west strip under the hub holds
   no cells: the placer keeps the NPU links' logic in the hub, nearer the
   store.

Outline
-------

The tiles block M1 to M7 under their row, so all of the top's signal
wiring lies in the hub and the west strip. The worst north-south cut runs
through the west half of the store. In the 1.15:1 layout of run R6 it
carried 2,180 signal nets, of which the store passes 930 over its macros on
M6. The rest need about 47 um of open depth between the store and the
tiles, at 26.7 tracks per um of depth on M4 and M6 after the M6 straps and
the router's 25% reserve, so the hub needs at least 133 um. The crossbar
below the store needs room of its own: its register bands, its bank
selects and the buffers that repair adds once the wires are routed. Runs F1
to F27 tried depths of 160, 175, 190 and 200 um with several placements;
the overflow left after the final global route fell from 44 tracks at
160 um to 1 to 8 at 190 um, and the hub is built 190.1 um deep. Those
trials ran while the repairs still buffered nets into and over the tiles
and memories against crosstalk, about 25,000 buffers after the first
global route. Without that cure (run R12, the release 1.1 layout) the
final global route has no overflow, and detailed routing starts from it.

We then tried three smaller outlines without the cure (runs K1 to K15,
record "Compact top outline"): hubs of 159.8 um (169,838 um2), 165.2 um
(175,147 um2) and 170.1 um (179,991 um2). The best final global route of
each ended 5, 3 and 4 tracks over the adjusted capacity, in the rows between the
register bands under the store, so the hub stays 190.1 um deep.
``make OUTLINE=compact`` builds the best of them (K14, 170.1 um), which is
not routed further. The worst cut of R12 and the depths that it gives are
in the specification.

The die keeps a 1.4:1 shape on the placement grid (0.054 um sites,
0.27 um rows, 1.08 um core margins), so the hub sets the height and the
height sets the width. The width that the tile row leaves becomes the west
strip. The first layouts kept the die as wide as the tile row, and their
115 um hub overflowed global routing by 28,000 tracks (run R1).

Tile row and channels
---------------------

The tiles stand on the south edge of the core, pin edge up, with the row
against a strip at the east end. Each tile starts on an M5 track so that
its pins fall on the top's tracks. The channels, the east strip and a 2 um
halo west of tile 0 stay free of cells up to 2 um above the tiles. The
tile ports, about 2,600 nets, cross the row's north edge against 36.4
vertical tracks per um on M5 and M7, far below capacity.

Query store and ranking macro
-----------------------------

The eight query-store macros, each 16.72 x 84.0 um, stand along the hub's
north edge as four pairs, one pair a bank, bank 0 at the west. In each pair
the west macro is mirrored (MY) and the east macro is not (R0), so both
face the crossbar channel between them, and neighbouring pairs stand back
to back. Each channel takes both macros' 530 signal pins out at its south
end, where global routing was tightest at 20 um (runs F5 and F6), so the
channels are 24 um wide. The ranking macro, 8.36 x 42.0 um, stands one
channel east of the store, unmirrored, with its pins facing west.

The store's middle lies halfway between the middle of the tile row and
the middle of the die. Its longest leg to a tile, from bank 0 to tile 3,
and its longest leg to the NPU links, from bank 3 to the west edge, are
then about 270 um and 350 um east to west, each a register-to-register
stage of its own. Over the macros only M6 runs east to west, so the hub's
east-west traffic takes the open depth between the store and the tiles.

Register bands
--------------

Left to the placer, tile 3's return registers stood 100 to 180 um west of
tile 3 (run F2). With one region over the tiles and one along the store,
the bank selects and read registers of all four banks gathered below banks
0 and 1, pulled west by the K/V rows (run F3). The crossbar's registers
are now held in a band for each tile and each pair, so that the crossbar
spreads along the store in the tiles' order.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Band
     - Registers
     - Place
   * - Tile side, one a tile
     - Return and capture registers of tile h (``g_hub[h].in_row``,
       ``g_hub[h].capture_row``)
     - Over tile h, from 2 um above its edge, 20 um deep
   * - Bank side, one a pair
     - Registers of bank h (``u_store.g_bank[h]``) and tile h's forward
       register (``g_hub[h].forward_row``)
     - Under pair h, below the store's halo, 20 um deep

The bank selects, which have no names to place by, settle between the
bands. They and the buffers that repair adds still packed to 64% below
banks 1 and 2 (run F4), so the top is placed at a density of 0.35 with two
free sites beside each cell. After the repairs that follow global routing
the whole design is routed again (``global_route_final.tcl``), since the
incremental routes of the repaired nets left hundreds of tracks over
capacity that a full route spreads.

Pins
----

All signal pins of the top stand on the west and north edges. Pins on the
west edge are on M4 and pins on the north edge on M5.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Ports
     - Place
     - Pins
   * - ``npu_in_*``, ``rst_n``
     - West edge, along the west strip
     - 259
   * - ``npu_out_*``
     - West edge, along the hub
     - 268
   * - ``apb_*``, ``pclk``, ``presetn``
     - North edge, west of the middle
     - 83
   * - ``scan_*``
     - North edge, east of the middle
     - 35
   * - ``clk``
     - North edge, 2 um from the north-east corner
     - 1

Ingress ports stand along the west strip, beside the tile row that takes
the K and V rows, and egress reads the store, so its ports stand along the
hub. The placer keeps ingress's registers near the strip's north end, at
the hub's edge. The core reset sits with ingress because its raw path gates
``npu_in_ready`` and ``npu_out_valid`` within one period.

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
top's sign-off configuration. The final outline gives 7 rows and 21 columns, 77 VDD and 70 VSS pads.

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
branches and each clock gate, and the whole ``pclk`` tree.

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
within reach but no cluster within four fifths of it. At the top those
stand in the store's channels and by the north-east ports, and five
clusters reach the 56 cells of the west strip. No cluster stands on a macro or its halo. In the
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
     - 529.956 x 378.540 um, 1.4000:1
   * - West strip
     - 108.3 um
   * - Channels between the tiles, east strip
     - 10.04 um each, 4.89 um
   * - Crossbar channels
     - 24 um
   * - Top cells, placed, without taps and fillers
     - 41,496 once routed and repaired, 845 spares among them (release layout R15)
   * - Global route overflow, detailed route violations
     - none at the final global route, 0 violations (R15)
   * - Clock trunk
     - 4 stages over 342.7 um, branch strip at y 240.0 um
   * - Clock balance
     - 119 delay buffers after the tree and 25 on the first global route;
       after detailed routing, branches from 9.1 ps late to 13.6 ps early
       against the tile sinks' mean, and within 2.1 ps late and 3.0 ps
       early after 35 swaps (R15); flat skew 80.3 ps once signed off
   * - Tile cells, placed
     - 23,246 once routed, with taps and 357 spares (T13)
