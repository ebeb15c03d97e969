Repair buffers at the top
=========================

Run R12 took the top from the floorplan to GDS with one change against the
release 1.0 layout R10: the router's repairs no longer buffer nets against
crosstalk (``tools/repair_settings.tcl``, from the resize step on). It
closed the two items that had stayed open at the top's layout: the tile
output groups ``out_`` and ``prob_`` over their budgets, and the overflow
with which detailed routing started. R12 ran from commit 9796743 with the
top's repair settings added (the content of commits 30d189a and 5ad2f5e) in
a build folder of its own, on the tile T6; its database is not kept. The
release run of commit 4b2e6bb rebuilds it (see the record of release 1.1).

What R10 showed
---------------

The worst ``out_`` path in the flat timing of R10 (sign-off's parasitics,
SS, func) ran from tile 3's ``out_token[2]`` to ``capture_token[26]``. From
the tile's output buffer (615.8 ps) to the capture register's D pin
(1,257.5 ps) it passed 17 buffers and the capture mux, 641.7 ps, where the
register stands about 210 um from the pin. All but three of those buffers
drove 0.6 to 1.5 fF, a few microns of wire each:

.. code-block:: text

     1   15.9   70.5   42.2  615.8 v u_tile3/output634/Y (BUFx2_ASAP7_75t_SL)
     1    0.8   18.7   56.6  672.4 v wire42988/Y (HB1xp67_ASAP7_75t_L)
     1    1.5   12.6   31.2  703.6 v load_slew42934/Y (BUFx3_ASAP7_75t_R)
     1    0.9   10.1   23.2  726.8 v load_slew42915/Y (BUFx2_ASAP7_75t_L)
   ...  (11 more buffers of 0.6 to 4.3 fF)
     1    9.8   33.5   32.9 1196.8 v load_slew16533/Y (BUFx3_ASAP7_75t_SL)
     1    0.6   16.8   60.7 1257.5 v _38782_/Y (AO32x1_ASAP7_75t_R)

The worst ``prob_`` path, tile 0's ``prob_token[2]`` to ``prob_token_q[2]``,
had 16 such buffers (592.2 to 1,218.4 ps). R11 had kept these registers
over their tiles and still read 743.1 ps on ``out_``: the distance to the
register was not the cause.

The cells of R10's final database, counted by the names that the repairs
give them, held 23,647 slew buffers, 22,798 of them added in the global
route stage (702 stood before it). The flow's log of that repair reported 18,029 nets
into or over hardened blocks that it took to need faster edges, 15,325
resized cells and 25,242 buffers in 22,669 nets. The incremental route of
those nets ended 459 tracks over capacity on 448 gcell edges. The full
route of the repaired netlist (``global_route_final.tcl``) brought that
down to 15 tracks, with which detailed routing started.

Cause and fix
-------------

By default the router's repairs also cure nets that run into the tiles or
over the tiles and memories against the slowing that switching neighbours
may cause, by faster edges and so by more buffers. No limit of the
specification asks for that, and sign-off sets no limit on crosstalk: its
slack and electrical checks read the libraries' tables with the extracted
parasitics. The tile's repairs found no such nets. The top now turns the
cure off before its first repair (``tools/repair_settings.tcl``, the
top's ``PRE_RESIZE_TCL``); the limits of slew, load and fanout of the
libraries and the constraints are repaired as before.

Figures
-------

R10 figures are from its flow logs and databases and from the release 1.0
sign-off run S5 on the same layout; R12 figures from its flow logs and
databases, sign-off's slack and electrical checks alone (``--only
slack,electrical``), and the project's checks on those parasitics with the
release tile T7's.

.. list-table::
   :header-rows: 1

   * - Figure
     - R10
     - R12
   * - Buffers from the repair after the first global route
     - 25,242 in 22,669 nets
     - 3 in 3 nets
   * - Hold buffers: tree, global route, detailed route
     - 1,677, 2,488, 77
     - 1,888, 2,768, 76
   * - Slew buffers in the final database
     - 23,647
     - 286
   * - Overflow after the repair's incremental route
     - 459 tracks on 448 edges
     - 2 tracks on 2 edges
   * - Overflow at the start of detailed routing
     - 15 tracks
     - 0
   * - Violations after detailed routing
     - 0
     - 0
   * - Sign-off setup, SS func
     - +20.5 ps
     - +34.6 ps
   * - Sign-off hold, FF func
     - +8.4 ps
     - +11.4 ps
   * - Sign-off electrical
     - pass (13 items)
     - pass (13 items)
   * - ``out_token[2]`` pin to ``capture_token[26]``
     - 641.7 ps, 17 buffers
     - 214.2 ps, 2 buffers
   * - Top side of ``out_`` against 650 ps
     - 726.7 ps
     - 474.7 ps
   * - Top side of ``prob_`` against 680 ps
     - 711.7 ps
     - 408.0 ps
   * - Top side of ``qrd_`` against 670 ps
     - 653.6 ps
     - 608.1 ps
   * - Flat clock skew, latest arrival
     - 95.1 ps, 481.8 ps
     - 85.5 ps, 473.6 ps

Every tile port group met its budget on R12 (``tile-budgets`` PASS, the
smallest margin 61.9 ps on ``qrd_``), flat timing passed in both modes at
both corners (hold 23.5 ps SS, 8.2 ps FF), and the flat clock check passed.
The ``tile_budgets`` row left the pending list.
