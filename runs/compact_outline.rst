Compact top outline
===================

Release 1.1's top is 529.956 x 378.540 um (200,610 um2): the tile row plus
a hub 190.1 um deep, at 1.4:1. That depth was chosen by runs F7 to F24,
while the repairs still added about 25,000 crosstalk buffers after the
first global route. Without that cure (R12) the hub routes with no
overflow, so we looked for a smaller outline that closes, at most 170,000
um2 if possible. Runs K1 to K15 tried three hub depths, each judged at
global route. None reached zero overflow at the final global route, so no
compact layout went to detailed routing and release 1.1's outline stays
the default (``OUTLINE=wide``). ``OUTLINE=compact`` builds the best of
them (K14).

Demand of the released top
--------------------------

``scripts/hub_usage.py`` counted the signal wires of R12's final DEF across
cuts of the hub, against the tracks that no macro obstruction or strap
covers there. The specification gives the table. The worst north-south cut
(x = 280 um) carries 2,416 wires against 7,927 free tracks (30.5%), and
the densest 20 um squares, between the store's pairs 1 and 2 and the tile
row, use 61 to 63% of the M4 and M6 tracks. With the router's 25% reserve
the worst cut fills at a 114 um hub and stays at 70% at 136 um. The first
outline took 159.8 um, the deepest hub whose die stays within 170,000 um2
(487.620 x 348.300 um).

A review of that outline, with the requirements and the specification
only, worked the cases that ``doc/design_review.rst`` lists as 23 to 29.
It found that the densest squares would reach 116 to 120% of the router's
capacity with 68.8 um of open depth instead of 99.0 um, and that six bump
rows would scale the drop to 2.03% on VDD. Both held.

Runs
----

Every run is the top from synthesis to the final global route at 8
threads, with tile T6's views. Overflow is in tracks over the adjusted
capacity at the final global route; setup and hold are the flow's figures
after it (SS setup and hold, FF hold).

.. list-table::
   :header-rows: 1
   :widths: 6 9 34 9 42

   * - Run
     - Hub (um)
     - Change against the run named
     - Overflow
     - Where, and slack (ps)
   * - K1
     - 159.8
     - Release 1.1's settings
     - 8
     - Columns of M5 straps at x 200.6 and 211.5 um, y 213 to 229 um;
       +40.6 / +17.8, +5.5
   * - K2
     - 159.8
     - K1, register bands 14 um
     - 5
     - Mouths of the channels of pairs 1 and 2; +33.7 / +31.8, +9.9
   * - K3
     - 159.8
     - K1, tile bands 14 um, bank bands 20 um
     - 149
     - M5 columns between the bands; +45.6 / +15.5, +1.6
   * - K4
     - 159.8
     - K1, hub M5 straps every 10.8 um (store macros keep 5.4 um)
     - 151
     - M5 columns at x 195.5, 205.8 and 249.1 um; +44.3 / +22.4, +9.2
   * - K5
     - 159.8
     - K1, VDD and VSS M5 straps half a pitch apart
     - 1,341
     - M5 columns; +34.1 / +26.2, +9.7
   * - K6
     - 165.2
     - Release 1.1's settings, seven bump rows
     - 147
     - Over tile 2's west end and between the bands; +48.3 / +22.1, +7.4
   * - K7
     - 159.8
     - K1, 100 rounds of congestion removal
     - 8
     - Same route as K1: the router stopped by itself after 26 rounds
   * - K8
     - 159.8
     - K1, write bus register in the bands of pairs 1 and 2
     - 10
     - 4 between the bands, 6 at the pin edge of pair 1's east macro;
       +44.0 / +28.1, +9.8
   * - K9
     - 165.2
     - K8's setting
     - 6
     - M5 column at x 222.3 um and two channels; +44.5 / +27.9, +10.4
   * - K10
     - 170.1
     - K8's setting
     - 8
     - M5 columns at x 211.5, 222.3 and 254.8 um; +5.2 / +22.2, +9.4
   * - K11
     - 165.2
     - K9, final global route without timing
     - 4
     - Between the bands; +14.8 / +28.1, +5.2
   * - K12
     - 170.1
     - K10, final global route without timing
     - 7
     - Between the bands; +8.0 / +21.4, +7.1
   * - K13
     - 165.2
     - K11, placement density 0.25
     - 3
     - Between the bands; -2.5 / +21.5, +6.8
   * - K14
     - 170.1
     - K10, placement density 0.25
     - 4
     - M5 column at x 265.6 um, pin edges of the macros of pairs 1 and 2;
       +54.6 / +25.1, +9.0
   * - K15
     - 170.1
     - K14, final global route without timing
     - 4
     - Same places as K14; +37.9 / +25.5, +8.5

Diagnosis
---------

The tiles block M1 to M7 under their row and the store's macros block M1
to M4, so every east-west wire on M2 and M4 between x 144 and 374 um runs
in the depth between the store and the tiles. In each compact run that
depth carried its horizontal wires at 90 to 100% of the router's capacity
over 20 to 25 um of rows between the register bands, while the bands'
rows kept 20 to 50% free (maps of K7 and K8 from the route guides). The
last overflowing gcell edges always lay in columns of the hub's M5
straps, where the vias of a VDD and a VSS strap down to the rails left 21
horizontal tracks in the overflowing gcells, against about 27 that the
free tracks per um of depth give for a 0.57 um gcell. Every run ended with
"all have free tracks": the edges are over the adjusted capacity, not over
the physical one, and the router stopped once a round gained nothing.

The changes that we could justify moved the residue without removing it:

* Thinner bands (K2, K3) and a sparser or split M5 grid (K4, K5) changed
  where the overflow sat, and the grid changes took away more tracks than
  they freed.
* The write bus register (256 flops, ``u_store.bus_data``), which
  drives all eight macros, had settled 40 um south of the store, between
  the bands (K7: y 208 to 228 um). In the bands of pairs 1 and 2 (K8 on)
  it took its wires out of the rows between the bands, but its nets then
  loaded the pin edges of the middle pairs' macros.
* A deeper hub did not help in proportion: 8 to 10 tracks at 159.8 um, 3
  to 6 at 165.2 um and 4 to 8 at 170.1 um. Release 1.1's route at 190.1 um
  (R12) itself came down to 1 track before it reached 0, and the router
  rated its tightest area at 100% of what detailed routing can fill
  (K14: 96%).

Release 1.1's depth is the smallest that has given zero overflow.

Figures of the best compact run
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R12, 190.1 um)
     - K14 (170.1 um)
   * - Die
     - 529.956 x 378.540 um, 200,610 um2
     - 501.984 x 358.560 um, 179,991 um2
   * - West strip
     - 108.3 um, 45 cells at placement
     - 80.3 um, 1,520 cells (213 of them named in ``u_ingress``)
   * - Bump pads, VDD and VSS
     - 77 and 70 (7 rows, 21 columns)
     - 70 and 70 (7 rows, 20 columns)
   * - Clock trunk
     - 4 stages over 342.7 um, strip at y 240.0 um
     - 4 stages over 332.7 um, strip at y 230.0 um
   * - Hub delay buffers, placement and global route
     - 90 and 28
     - 249 and 33
   * - Mean arrival at the tile sinks after balance, global route
     - 449.4 ps
     - 504.4 ps
   * - Hub branches against it, global route
     - -8.4 to +4.2 ps
     - -10.1 to +4.8 ps
   * - Global route wire length
     - 1,153,193 um
     - 1,113,307 um
   * - Final global route overflow
     - 0
     - 4

``make OUTLINE=compact grt-kriens_attn`` from a clean clone of commit
8313e9e gave K14's final global route again: 4 tracks over, setup +54.6 ps and
hold +25.1 ps (SS), hold +9.0 ps (FF), with the tile at its released GDS.

The west strip holds the NPU ingress's landing logic in K14, beside its
pins, and egress stays on the hub's stretch of the west edge, next to its
own pins. In release 1.1's placement the strip is almost empty.

The compact hub's quarters hold more sinks than the wide hub's (665, 513,
593 and 216 against 40, 889, 1,034 and 24), and balancing them took 249
delay buffers and raised the mean arrival at the tile sinks by 55 ps at
global route. That would leave less of the 595 ps insertion limit than
release 1.1's 473.6 ps.

Not run
-------

No compact layout was routed in detail, so there is no sign-off, drop
analysis, flat timing or tile budget check of a compact top. The drop with
70 pads a rail was not measured (the review's scaling gives 1.74% on VDD).
