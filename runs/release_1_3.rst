Release 1.3
===========

Release 1.3 is the top in the aligned outline: 487.620 x 348.300 um
(169,838 um2) against release 1.2's 529.956 x 378.540 um (200,610 um2),
each pair of the query store over its own tile (record "Hub
arrangement", layout R16). The tile's layout is release 1.2's (T13), and
its timing views are now written as sign-off times the tile. The RTL and
the bench are unchanged.

Release run
-----------

One ``make signoff`` from a clean clone of commit 8732332 beside the
project checkout, with the aligned outline as the default, took 4,056 s on
8 threads. It rebuilt both levels (the tile's GDS a085eb6798047488, the
same as release 1.2's; the top's 7016425668ad977d, the same as layout R17
built in a working clone), signed both off whole with ``--record`` (runs
T17 and S15), ran every project check on sign-off's final netlists and
parasitics and wrote the hand-off. ``signoff/pending`` is empty, and the
lock check compared 3 of 3.

.. code-block:: text

   build                    PASS          300
   signoff_head_tile        PASS          801
   signoff_kriens_attn      PASS         2086
   flat_timing              PASS          342
   flat_clock               PASS           86
   tile_clock               PASS           18
   tile_budgets             PASS           92
   vt_share                 PASS            2
   reset_x                  PASS            1
   scan_shift               PASS          127
   spare_reach              PASS            3
   floorplan_head_tile      PASS            1
   floorplan_kriens_attn    PASS            3
   handoff                  PASS          195

Then ``signoff run --release`` at both levels, each with its own output
folder:

.. code-block:: text

   SIGNOFF PASS head_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kriens_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's took 686 s (T18) and the top's 2,056 s (S16).

Before it, layout R16 (the 50 um spare grid) passed a whole sign-off of
the top (S14) in every check but ``record``, whose figures were release
1.2's, and every project check. Its top trial change then found too few
spares near the APB registers, and R17 takes a 40 um spare grid.

The change stage on R17: the top's trial patch (``tests/cases/eco``)
compared 11,590 endpoints, found 3 changed, and mapped a 10-cell patch
onto 35 spares with 34 new nets; detailed routing ended with no violation
and the base-layer check passed. Its sign-off with ``--only
frozen,rtl,equiv,slack,routing`` passed all five. Trial X3's tile carried
into R17 with ``make eco-top-head_tile``: the merge with the released tile
gave R17's GDS byte for byte, the merge with X3's held four tiles equal to
X3's GDS, and the top's sign-off with ``--only levels,rtl,equiv,slack``
passed all four; the flat timing (+25.4 ps setup, +6.6 ps FF hold), flat
clock (501.0 ps, 86.5 ps) and tile budgets passed on it. These two were
partial runs, so that no second whole sign-off ran beside the release's.

Tile views
----------

The tile's views were written with the router's default reading of two
inputs that one signal drives, which sign-off does not count. They now
take the view settings (``tools/view_settings.tcl``), as the top's do, and
the top was laid out anew against them. On T13 the slow view's minimum
period fell by 2.6 ps and no port figure moved by more than 1.2 ps. The
hand-off now checks the tile's views too, against the routed tile with
sign-off's parasitics:

.. code-block:: text

   slow   in_       setup         clk       267     23.1     18.7    -9.9  ok     in_data[144]
   0 rows beyond the tolerance or without a figure on one side

The top's view check gave 1.1 ps at most (slow ``npu_out_`` late
arrival).

The tile's views rest on the flow's own extraction, so this check also
covers the difference between the two extractions; its largest row,
``in_`` setup at the slow corner, comes from that.

Tile drop on VSS
----------------

The tile's drop on VSS rose from 0.73% (release 1.2's candidate) to 0.89%
(release 1.2) with the same grid. We compared the two solver networks,
written from sign-off's own decks, resistor by resistor.

* No connection of the grid is gone. The VSS special wiring and vias are
  identical (17,334 shapes), as are all 110,842 resistors above M1, every
  V1 site's conductance and every M1 segment's resistance per um, the
  macros, the 2,254 tap cells and the leaf buffer at the worst point.
* The 57 resistors fewer come from how the solver meshes the M1 rail. It
  puts M1 nodes at cell pins, and a V1 bar becomes one resistor where an
  M1 node sits at its x and two where none does. Release 1.2's placement
  put 48 more bars on an M1 node and had 9 fewer M1 nodes. The split form
  also adds a parallel path that makes a rail read about 20 ohm/um
  instead of its 28, so the figure depends on where the cells stand.
* The rise lies on two rail stubs east of x 71.5 um beside the value
  macros. Those rows end at x 76.842 um and the nearest M5 strap east of
  them lies beyond the row end, so their last 5.3 um is fed from the west
  only. On the stub at y 81.54 um (``clkbuf_leaf_73_clk``) 15 of 25 V1 bars
  now sit on an M1 node against 1, which raised the modelled resistance
  from the buffer to the stack from 122 to 145 ohm (+0.70 mV), and six
  small cells moved onto it (+0.30 mV). On the stub at y 72.90 um a new
  repair buffer raised the current from 45.5 to 61.0 uA (+1.12 mV).

With every V1 bar meshed on its own node, our own solver (which matches
sign-off's to 0.6 uV on every pin) gives 0.92% for the candidate and 0.94%
for release 1.2, so the candidate's 0.73% was the optimistic figure. The
grid script needs no fix for a lost connection. The dead-end stubs beside
the value macros are a weakness of the tile's grid, which was not changed
in this release.

Global route overflow in the records
------------------------------------

The run table gave the final global routes of R12 and R15 and of the
released tiles as 0 overflow. That count was of gcell edges with more
wires than free tracks. The router's own overflow, tracks over its
adjusted capacity of 75% of the free tracks, was 2 for R12, 4 for R15 and
2 for the tiles, each with free tracks, while the record "Compact top
outline" counted that overflow for runs K1 to K16. Both counts are now
given. R16 ends 6 tracks over and 0 over the free tracks.

Release 1.2 against release 1.3
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (S12, T15)
     - Release 1.3 (S15, T17)
   * - Top die, core
     - 529.956 x 378.540 um, 200,610 um2; core 198,652 um2
     - 487.620 x 348.300 um, 169,838 um2; core 168,037 um2
   * - Hub depth, west strip
     - 190.1 um, 108.3 um
     - 159.8 um, 66.0 um
   * - Placed cells, top
     - 41,496 (845 spares)
     - 41,660 (812 spares, 47 clusters, 2.30%)
   * - Wire length, top
     - 1,038,170 um
     - 1,043,782 um
   * - Power, top with four tiles
     - 296.52 mW
     - 296.51 mW
   * - Drop, top, VDD and VSS
     - 1.57% and 1.48%
     - 1.58% and 1.59%
   * - Drop summed with the tile's (0.80% and 0.89%)
     - 2.37% and 2.37%
     - 2.38% and 2.48%
   * - Bump pads, VDD and VSS
     - 77 and 70 (7 x 21)
     - 60 and 54 (6 x 19)
   * - Flat clock, latest and skew, 5% OCV
     - 487.9 ps, 80.3 ps
     - 501.0 ps, 86.5 ps
   * - Tile clock alone
     - 191.7 ps, 21.9 ps
     - 191.7 ps, 21.9 ps
   * - Setup and hold, tile (SS, FF)
     - +25.4 ps, +8.4 ps
     - +25.4 ps, +8.4 ps
   * - Setup and hold, top (SS, FF)
     - +89.1 ps, +7.9 ps
     - +88.6 ps, +6.6 ps
   * - Flat timing, worst of func and shift
     - setup +25.4 ps; hold +15.8 ps (SS), +7.9 ps (FF)
     - setup +25.4 ps; hold +19.4 ps (SS), +6.6 ps (FF)
   * - Least tile budget margin
     - 61.0 ps (``qrd_``)
     - 56.7 ps (``rst_``)
   * - SLVT share, tile and top
     - 17.3% and 2.9%
     - 17.3% and 3.3%
   * - Final global route, tracks over the adjusted capacity
     - 4 (R15)
     - 2 (R17)
   * - Release run, ``--release`` tile and top
     - 4,645 s, 614 s and 1,965 s
     - 4,056 s, 686 s and 2,056 s

What failed or went unchecked
-----------------------------

* R16 and R17 were routed in detail from final global routes 6 and 2
  tracks over the router's adjusted capacity, with no edge over its free
  tracks, against the rule of starting only from one with no overflow
  (record "Hub arrangement").
* The hub model's ranking of row bands fails its own check on both
  layouts that it was checked on.
* The flat clock skew is 86.5 ps against 100 ps, less margin than
  release 1.2's 80.3 ps.
* The least tile budget margin is ``rst_``'s 56.7 ps, against 61.0 ps.
* The trial changes on R17 were signed off with ``--only`` runs, not
  whole.
* The tile's views rest on the flow's extraction: the tile's view check
  passes with its largest row at 9.9 ps against 10 ps.
* The dead-end rail stubs beside the tile's value macros were not changed.
* The tile's SLVT share is 17.3%, and no step recovers threshold voltage.
* Seven tile and two top mutants survive within the bars.
* The SRAM macros have typical views only.
