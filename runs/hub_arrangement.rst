Hub arrangement
===============

Release 1.2's top is 529.956 x 378.540 um (200,610 um2). Its store stands
back to back in the middle of the hub's north edge, and runs K1 to K15
tried shallower hubs with that arrangement. This record covers the
arrangements that move the hub's traffic instead: what filled the hub of
release 1.2, the model that predicts it, three arrangements on the
159.8 um hub (169,838 um2, the deepest within 170,000 um2 at 1.4:1), and
the layouts that were routed, R16 and the released R17. Every run is the top from synthesis to
its final global route at 8 threads, with the tile of release 1.2 and its
views written under the view settings (commit 96f73d3).

What filled release 1.2's hub
-----------------------------

``scripts/hub_model.py`` groups the top's cells into units by their
registers' names (ingress, egress, each bank, the write bus, the egress
return register, each tile's forward register and band, the ranker, the
layer controller, APB), gives each unnamed cell the unit that its fan-out
ends in, and counts the routed wires of R15's final DEF across every cut.

.. list-table:: Worst north-south cuts of R15, wires and free tracks
   :header-rows: 1

   * - Cut x (um)
     - M2
     - M4
     - M6
     - All, use of free
   * - 300
     - 677 / 2,355
     - 1,009 / 2,187
     - 985 / 2,783
     - 2,671 / 7,325, 36.5%
   * - 280
     - 581 / 2,355
     - 917 / 2,187
     - 987 / 2,783
     - 2,485 / 7,325, 33.9%

Over the cuts from x 150 to 370 um, the rows just under the bank bands
(y 250 to 270 um) were 52 to 64% full after the router's reserve and the
rows just above the tile bands (y 210 to 220 um) 58%, while y 220 to
250 um stayed at 12 to 21%.

.. list-table:: Buses across those cuts (R15)
   :header-rows: 1

   * - Bus
     - Bits
     - Wires, summed over the cuts
     - East-west run (um)
   * - Bank 0's read data to the egress return and forward registers
     - 262
     - 6,078
     - 202 to 367
   * - Bank 2's and bank 3's read data, the same
     - 261 each
     - 3,519 and 3,435
     - 159 to 316, 218 to 370
   * - Ingress's rows to the forward registers and the write bus
     - 256
     - 3,058
     - 145 to 302
   * - The write bus's mux within itself
     - 116
     - 2,586
     - 207 to 314
   * - Tile 3's capture rows to the write bus
     - 256
     - 1,674
     - 314 to 470

The read data ran in the 20 um under the bank bands, where the forward
registers' bank selects sat, and ingress and the write bus's mux in the
10 um above the tile bands.

The model
---------

From a bus table and a box for each unit, ``scripts/hub_model.py predict``
gives the wires across every cut per layer and the free tracks left after
macros, straps and the router's 25% reserve. ``check`` compares a
prediction with a layout's routed wires or guides.

.. list-table:: Model against the router
   :header-rows: 1

   * - Layout
     - Cuts ranked alike (Spearman, north-south)
     - Row bands ranked alike
   * - R15, release 1.2
     - 0.93
     - fails (best rule 0.65, tightest band 210-220 um against 260-270 um)
   * - K14 rebuilt, 170.1 um compact hub, 7 tracks over
     - 0.92
     - fails (0.29 held out, tightest band 250-260 um against 210-220 um)

The model counts 1.35 to 1.6 times the router's wires at a cut. Its rank
of the row bands fails its own check on both layouts under each of the
three rules for where a bus runs east to west: between its units, between
their middles, or in its sinks' rows. This stays a listed miss. The
arrangements below were therefore chosen on the cut figures and judged on
the router's own congestion at global route. ``tests/cases/hub_model_case.py``
counts small cases by hand and shows the script failing on a missing unit,
a garbled guide and a disagreeing ranking.

Arrangements on the 159.8 um hub
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Arrangement
     - Places
     - Best final global route
   * - ``aligned`` (runs A1 to A31, layouts R16 and R17)
     - Pair h over tile h, facing out; bank h's registers and tile h's
       forward register under pair h; write bus by slice with the capture
       registers; ingress landing registers in the west strip, egress west
       of the store
     - 1 track over the adjusted capacity (A19, A28, A29); R16, the same
       settings, 6; R17, with the 40 um spare grid, 2
   * - ``spaced`` (B1)
     - Pairs evenly along the row, each bank's registers and forward
       register in the gap east of its pair at the store's height, so that
       the read data runs over the macros on M6
     - 307 over, under the store's south edge and on M6 over its south
       ends; wire length 1.42 mm against 1.17
   * - ``beside`` (C1)
     - As ``aligned``, with each bank's registers and its slice of the
       write bus beside the pair at the store's height and the forward
       registers in the tile bands
     - 15 over, in the tile bands, where the read data now came down

Before any run, the model put the worst north-south cut of release 1.2's
arrangement on this die at 100% of M2 and M4 after the reserve, and of the
aligned arrangement at 87%, since the forward registers' legs to their
tiles run north to south and no longer along the rows between the bands.
On R16's own placement it gives 94% at x = 230 um, across pair 1's
macros, where the router counts 2,485 wires, 59% of the three layers.

.. figure:: ../doc/images/congestion_aligned.png
   :width: 600

   Final global route of R17, horizontal layers left, vertical right, use
   after the reserve from blue to red (white above 100%), drawn by
   ``scripts/congestion_map.py``. ``congestion_spaced.png`` and
   ``congestion_beside.png`` beside it show B1 and C1.

Runs of the aligned arrangement
-------------------------------

Each change came from the overflowing edges and the congestion map of the
run before it. Tracks are over the router's adjusted capacity at the final
global route; no run had an edge short of tracks. Slack is the flow's
after that route, SS setup and hold, FF hold.

.. list-table::
   :header-rows: 1
   :widths: 7 45 10 38

   * - Run
     - Change against the run before
     - Tracks over
     - Where, and slack (ps)
   * - A1
     - Pairs over the tiles facing their channels (24 um), bank bands as
       wide as a pair, write bus by slice under the pairs, egress return
       and all of ingress in the west
     - 119
     - x 141 um, the east end of bank 0's band (949 registers); +93.1 /
       +7.4, +7.9
   * - A2
     - Bank bands as wide as a tile, egress return to the placer, only
       ingress's landing registers in the strip, write bus even and odd
       under pairs 1 and 2
     - 11
     - M6 at the channels' mouths; +28.4 / +23.1, +8.3
   * - A3
     - Write bus by slice under the pairs, channels 28 um
     - 9
     - Between the bands, in the M5 strap columns; +69.5 / +27.8, +8.8
   * - A4
     - Density 0.25
     - 13
     - Wire length 1.30 mm against 1.22; +64.3 / +22.4, +7.5
   * - A5
     - A3 with the write bus by slice in the tile bands
     - 7
     - M6 over the macros' south ends; +38.6 / +5.4, +8.5
   * - A6, A7
     - Bank bands 6 um below the store; A7 also 32 um channels
     - 5, 4
     - Channel mouths; +64.4 / +7.5, +5.9 and +72.4 / +25.2, +9.4
   * - A8
     - A6 with each pair back to back, pins facing the gaps
     - 5
     - M6 at the pin edges' south ends, where cells in the gaps joined
       across the pairs; +42.8 / +17.8, +8.5
   * - A9
     - Gaps beside the pairs kept free of cells (soft blockage)
     - 1,356
     - The crossbar's logic packed between the bands
   * - A10, A11
     - A8 with the forward registers in the tile bands; A11 facing in
     - 6, 6
     - Between the bands
   * - A15, A17
     - A8 at density 0.45 and 0.55
     - 4, 4
     - Wire length 1.18 and 1.14 mm; +72.8 / +6.3, +8.6
   * - A19
     - A15 with the bank bands 10 um below the store
     - 1
     - One M4 edge in the M5 strap column at x 222.8 um; +80.6 / +9.3,
       +6.7. Run again (A21): the same route to the track
   * - A20, A22, A23, A24
     - A19 with the bands 14 um below the store, tile bands 16 um, both
       bands 16 um, egress return in bank 0's band
     - 14, 55, 5, 12
     - Between the bands
   * - A28, A29, A31
     - A19 with every other via stack from the M2 rails to the M5 straps
       removed; A29 also the ranker west; A31 three in four removed
     - 1, 1, 242
     - The strap columns' capacity rose from 16 to 21 tracks, and the last
       edge moved to the next column
   * - A12 to A14, A16, A18, A25, A26, A27, A30
     - The same settings on hubs of 165.2, 170.1 and 175.5 um
     - 1 to 43
     - No depth gave 0 (A14 1, A18 2, A26 2, A27 6)
   * - R16
     - A19 with each pair's x on whole database units (commit 58b1a26)
     - 6
     - Between the bands; +39.2 / +31.3, +9.3; detailed routing 0
       violations. Whole sign-off S14 passed every check but ``record``.
       The top's trial change found no spares near the APB registers.
   * - R17
     - R16 with the top's spare grid at 40 um (commit 8732332)
     - 2
     - +87.6 setup and +6.6 FF hold after detailed routing; 0 violations;
       the trial change maps onto 35 spares

Why the last tracks stay
------------------------

The edges left over the adjusted capacity always lie in the columns of
the hub's M5 straps, where the via stacks down to the rails cover M3 and
M4, or on M6 at the macros' pin edges, and each has free tracks. Their
count moves with any change at all: R16 differs from A19 only by a shift
of under 1 nm in three macros' places, and went from 1 to 6. Release 1.2's
own final global route (R15) ended 4 tracks over the adjusted capacity,
release 1.1's (R12, rebuilt) 2, and the released tile's 2, each with no
edge short of tracks, and each routed with no violation. The run table
gave those as 0 overflow, counting edges short of tracks, while the
compact record counted tracks over the adjusted capacity; both are now
given.

R16 and R17 were routed in detail from final global routes 6 and 2
tracks over the adjusted capacity, with no edge short of tracks, against
the rule of starting detailed routing only from one with no overflow. No outline or
setting that we ran reached 0 on that count, including release 1.2's own
layout, and the released tile stays 2 over.

What failed or went unchecked
-----------------------------

* The model's ranking of row bands fails its check on R15 and K14.
* No run of any arrangement or depth ended its final global route at 0
  tracks over the adjusted capacity.
* The via stacks' thinning (A28 to A31) was not taken into the layout;
  its drop and its grid check were not measured.
* The third arrangement (C1) and the second (B1) were judged at global
  route only.
