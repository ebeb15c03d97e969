Top floorplan at 1.4:1
======================

The specification requires the top to be a 1.4:1 rectangle. The layouts up
to R6 kept the die as wide as the tile row and grew only its height, to
1.15:1. Runs F1 to F12 took the top back to 1.4:1 and were judged at global
route, each from the floorplan on, at the slow corner. F2 to F10 change the
placement of the hub on the outline of F1. Overflow counts tracks beyond the
router's adjusted capacity (75% of each layer's tracks); in every run below
the edges over it still had unused tracks.

Outline
-------

The hub's depth is derived in the specification from the east-west demand
across the worst north-south cut of R6 (2,180 signal nets, counted by
``scripts/hub_demand.tcl`` on R6's routed database), and the width follows
from the shape. Four tiles, three 10 um channels and the 5 um east strip
are 421.7 um wide, so a 1.4:1 die with a 160 um hub is 488.0 x 348.6 um, and
a strip of 66.3 um west of the tile row is left over. The NPU ingress ports
stand along that strip and the egress ports along the hub's stretch of the
west edge. The query store moved east of the die's middle, halfway to the
tile row's middle. The store's own crossbar, not the NPU links, sets the
peak demand: in F2 the cuts through the store carried 2,100 to 2,330 nets,
as in R6, and the west strip took no cells, since its ports are nearer the
hub than the strip's south end.

Hub placement
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 10 10 16

   * - Run
     - Change
     - First route
     - After repairs
     - Final route
     - Tightest
   * - F1
     - 1.4:1, hub 160 um, placement density 0.35
     - 1,303
     - 397
     - --
     - above tile 1
   * - F2
     - two free sites each side of every cell
     - 1,116
     - 1,073
     - --
     - above tile 1
   * - F3
     - tile-side and store-side register regions, density 0.5, no padding
     - 78
     - 884
     - --
     - below banks 0 and 1
   * - F4
     - a region below each bank pair for its registers and one tile's
       forward register
     - 111
     - 2,592
     - --
     - below banks 1 and 2
   * - F5
     - F4 with density 0.35 and padding
     - 19
     - 367
     - --
     - below bank 1
   * - F6
     - F5 with a 175 um hub (509.2 x 363.7 um)
     - 3
     - 219
     - --
     - bank band
   * - F7
     - F5 with 24 um crossbar channels and a full route after the repairs
     - 14
     - 414
     - 44
     - below bank 1
   * - F8
     - F7 with a 175 um hub
     - 3
     - 81
     - 11
     - below bank 1
   * - F9, F10
     - F7 and F8 with a partial blockage over the crossbar zone (stopped in
       detailed placement: the taps under a partial blockage fail its check)
     - --
     - --
     - --
     - --

   * - F11, F12
     - F5 and F6 with 12 um tile bands
     - 1,653, 137
     - --
     - 442, 195
     - above tile 1
   * - F13
     - F8 with 100 congestion iterations in the final route
     - 3
     - 81
     - 11
     - below bank 1
   * - F14
     - F8 with a 190 um hub (529.96 x 378.54 um)
     - 0
     - 5
     - 1
     - mouth of pair 1's channel
   * - F15, F16
     - F14 with a 6 um strip free of registers below the store, and with
       28 um channels
     - 0, 4
     - --
     - 81, 9
     - crossbar zone, pair channels
   * - F17 to F22
     - two free sites in every legalization, hub 190 and 175 um; rounds of
       wider padding around the edges left over capacity
     - 0 to 3
     - --
     - 2 to 25, not falling over the rounds
     - pair channels' mouths
   * - F23
     - forward registers in a band of their own below the bank registers
     - 13
     - --
     - 224
     - inside pair 0's channel
   * - F26
     - the store as a column of pairs in the west strip, hub 160 um (a
       third floorplan)
     - --
     - --
     - --
     - stopped in the clock tree: the column's far macros would need the
       tile sinks at 693 ps
   * - F27
     - bits 64s to 64s+63 of every forward register below pair s
     - 23
     - 65
     - 57 to 97
     - crossbar zone
   * - R7
     - F14's floorplan with tile T5's views and the tile's measured clock
       insertion, no padding rounds
     - 0
     - 64
     - 5
     - below the store's west half

F1 and F2. The overflow lay in the 40 um above the tile edges, across
tiles 1 to 3. Traced from the congestion report, most of its nets were
repeater chains between the crossbar's registers: tile 3's return registers
(``g_hub[3].in_row``) stood at x 200 to 310, 100 to 180 um west of tile 3,
and drove its ``in_`` pins from there, and the forward registers, which
belong next to the banks, sat in the same band. Cell padding changed
little.

F3 and F4. Regions hold each tile's return and capture registers over the
tile, and the forward and write-bus registers along the store. The first
route fell to 78 tracks. The bank selects of all four tiles (OA331 and
OA332, one per bit and tile, without names to place by) and the read
registers of all four banks then gathered in 75 x 25 um below banks 0 and
1, where the K/V rows from ingress pulled them. With each bank's registers
and one tile's forward register kept below their pair (F4), the selects sat
at the middle of the banks' read registers, at 64% cell density once
repair had added its buffers.

F5 to F8. After global routing, repair adds about 25,000 buffers, most
of them on nets into or over the macros and tiles, and routes their nets
incrementally, which left hundreds of
tracks that the first full route did not have. A full route of the
repaired netlist at the end of the stage (``global_route_final.tcl``)
spreads them again. The remaining tracks lay at the south end of the pair
channels, which carry both macros' 530 signal pins, and the channels went
from 20 to 24 um.

F11 to F27. Thinner tile bands, more congestion iterations, a free strip
under the store, wider channels, wider padding in rounds and a bit-sliced
crossbar each moved the last tracks about without removing them; a deeper
hub lowered them from 44 (160 um) to 11 (175 um) and 1 to 8 (190 um). F26
tried a third floorplan, the store as a column of pairs in the west strip,
which frees the whole hub for east-west wiring; its clock tree could not
reach the column's far macros in time (the tile sinks would have had to
wait until 693 ps, against 595 ps of insertion), so it was stopped.

Three floorplans at 1.4:1 were tried (R1, the store along the north edge
in F1 to F25 and F27, and the store column in F26), and none reached a
global route with no overflow. The best, the store along the north edge
with a 190 um hub, leaves 1 to 8 tracks over the adjusted capacity on one
or two spots below the store, with unused tracks on every such edge. Run
R7 took it through detailed routing with 5 tracks left, against the rule
of starting only with none; detailed routing ended with no violation. This
is listed as a miss.

Run R7
------

.. code-block:: text

   Outline: tile 96.667 x 187.394 um, die 529.956 x 378.540 um (1.4000:1), hub 190.1 um deep, west strip 108.3 um
   clock balance with 152 delay buffers: tile sinks' mean 443.6 ps, 30 hub branches early by -11.6 to 4.6 ps

The final global route left 5 tracks over the adjusted capacity, the
tightest spot at (245.1, 266.8) um at 104% of what detailed routing can
fill, and detailed routing ended with no violation.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Hold FF
     - Other
   * - Clock tree and repair
     - +79.0 ps
     - +15.8 ps
     - +8.6 ps
     - 152 delay buffers
   * - Global route, repair and final route
     - +49.6 ps
     - +21.8 ps
     - +5.1 ps
     - 5 tracks over capacity
   * - Final, func
     - +49.1 ps
     - +21.8 ps
     - +5.1 ps
     - 0 routing violations, 92,427 um2 design area

The floorplan check fails on the 1.15:1 outline of R6, as it should:

.. code-block:: text

   FAIL  top outline is 1.4:1 to the placement grid (426.668 x 371.016 um, 1.15000:1)
   FAIL  hub 182.5 um deep

Run R8
------

Sign-off's electrical check on R7 failed: timing repair had removed seven
of the 17 buffers that the stitching puts at the scan inputs, which left
``scan_in[16]`` on the first flop of the ``pclk`` chain. The stitching now
keeps them from repair (commit 033efb9). R8 is that flow rebuilt in a
second build folder: all 17 buffers stayed, the final global route left 13
tracks over the adjusted capacity, detailed routing ended with no
violation, and the final report read setup +58.4 ps (SS) and hold +7.4 ps
(FF). ``signoff run --only electrical`` on R8 passed every electrical item;
its only failing item was the pending row for the fault that R8 no longer
has. R8 has not had a whole sign-off run.
