Clock closure and tile budgets
==============================

Runs E1, T6, E2 and R9 to R11 closed the tile's clock spread and the flat
clock skew, brought the hub's clock branches level with the tiles once
routed, and set new tile port budgets, two of which the routed top still
exceeds. Each was judged by the project's own clock and budget scripts
(``scripts/clock_budget.tcl``, ``scripts/tile_budgets.tcl``) on the flow's
final netlist and parasitics, or on sign-off's where a sign-off run exists.
E1, E2 and R11 ran in build folders of their own from the working copy named in
the run table; their databases are not kept.

Tile clock spread
-----------------

The project's tile clock check read 30.5 ps on T5 against its 25 ps budget,
the latest late arrival less the earliest early one over every sink, with
the derates off. Early arrivals use the libraries' smallest pin
capacitances, which alone put an early arrival about 9 ps before the late
one at the same sink of the tile. The sinks' late arrivals, per leaf of the
tree on T5's parasitics, ran from 154.0 ps (the port registers' leaf) to
174.4 ps; every leaf after 165 ps hangs below one of the tile's clock gates.
The tree builder's report gave a tree skew of 14.0 ps and up to 16.4 ps that
routing may add, within its limit of 20 ps.

With the limit at 10 ps (E1, then T6 with the final budgets) the tree
builder gave 5.5 ps of tree skew and a latency of 196.9 to 202.4 ps, 23 ps
more than before. On the flow's parasitics the sinks spread over 21.2 ps
(E1) and 23.6 ps (T6), against 29.9 ps on T5 by the same measure.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree limit
     - Setup, SS (flow)
     - Hold, FF (flow)
     - Mean arrival
     - Spread
   * - T5
     - 20 ps
     - +24.2 ps (sign-off)
     - +9.5 ps (sign-off)
     - 158.1 ps (sign-off)
     - 30.5 ps (check on sign-off's parasitics)
   * - E1
     - 10 ps
     - +14.5 ps
     - +9.0 ps
     - 188.3 ps (flow, derates off)
     - 21.2 ps (flow's parasitics)
   * - T6
     - 10 ps
     - +17.6 ps
     - +8.3 ps
     - 182.9 ps (sign-off)
     - 23.4 ps (check on sign-off's parasitics)

On T6, ``signoff run signoff/head_tile.toml --only clocks`` passed its ten
items (port register skew 7.8 ps, mean arrival 182.9 ps), and ``make
clock-tile`` on that run's netlist and parasitics passed:

.. code-block:: text

   clock clk  4854 sinks, 6 of them macro pins, OCV 0%
   latest arrival      192.8 ps  limit 240.0  ok   at u_kv.key_q[167]$_DFF_P_/CLK
   earliest arrival    169.5 ps               at u_softmax.out_data[251]$_DFF_P_/CLK
   skew                 23.4 ps  limit  25.0  ok

Tile port budgets
-----------------

On R7 four output groups took more than their budgets. T6 has the new
budgets (``ctl_`` and ``qrd_`` outputs 670 ps, ``prob_`` 680, ``out_`` and
``scan_out`` 650, ``live_`` inputs 500). On T5's layout with these budgets
the tile's own side missed by 6.4 ps on ``prob_`` and 1.8 ps on ``ctl_``
outputs; T6's repair closed them (worst output slack 46.1 ps on ``prob_``,
flow parasitics).

Hub balance on the global route
-------------------------------

The hub's branches were balanced on placement estimates only. On R8, per
branch, the mean late arrival against the tile sinks' mean moved from
-9.2 to +5.9 ps at the tree to -13.3 to +18.1 ps once routed, and the tile
clock pins came 14 ps earlier than estimated, since the trunk's M6 and M7
wires are faster than the estimate. ``clock_rebalance.tcl`` now routes the
design globally before the global-route stage, balances the branches on
those wires, routing each round's new nets incrementally, and the stage's
own route and repairs follow.

E2 is the top with that step on a tile built with T5's settings (the
insertion set to 158.1 ps):

.. code-block:: text

   clock balance on global_routing wires before: tile sinks' mean 427.1 ps, 30 hub branches early by -23.5 to 5.7 ps
   clock balance on global_routing wires with 24 delay buffers: tile sinks' mean 441.9 ps, 30 hub branches early by -10.5 to 4.8 ps

Its final global route left 4 tracks of overflow, detailed routing ended
with no violation, and the flow read setup +55.1 ps (SS) and hold +7.5 ps
(FF). The flat clock script read 100.5 ps of skew (from 110.0 on R7), latest
481.5 ps at ``g_hub[3].capture_row[30]`` and earliest 381.0 ps at tile 3's
``in_valid_q``, and every tile budget passed (tightest ``scan_in`` at 597.2
ps against 600).

Tile insertion
--------------

R9 put T6 under the top. Its insertion was set to 168.5 ps, from E2's flat
timing, where the tile's sinks came 143.7 ps after its first clock buffer
against 158.1 ps from T5's sign-off; E2's tile, rebuilt from a later
commit, was not T5 itself, and that difference did not carry over. In R9's
flat timing T6's sinks came 183.0 ps after its first clock buffer, as
sign-off gave (182.9 ps), so the hub came 23 ps before the tiles (hub mean
440.3 ps, tiles 461.9 to 465.1 ps, derates off):

.. code-block:: text

   clock clk  27508 sinks, 33 of them macro pins, OCV 5%
   latest arrival      493.9 ps  limit 595.0  ok   at u_tile1/u_score.q_cur[115]$_DFF_P_/CLK
   earliest arrival    387.3 ps               at u_rank.theta[27]$_DFFE_PP_/CLK
   skew                106.6 ps  limit 100.0  FAIL

With the hub early, paths from the tiles into the hub lost time: the flow's
setup slack fell to +7.4 ps (SS), and the tile budget script read 743.0 ps
for ``out_``, 706.9 for ``prob_`` and 683.9 for ``qrd_``, each over its
budget. The flow now takes sign-off's figure of the tile for the insertion,
182.9 ps. From R9's arrivals the hub's own sinks span about 94 ps with the
check's early and late analyses, and the whole about 95 ps once the hub is
level with the tiles; R10 is that run.

Run R10
-------

R10 is the top with 182.9 ps of tile insertion on T6, built from commit
979e188; the release run rebuilt it to the same DEF. The balance on the
first global route took the branches from -17.9 to +6.1 ps to -11.3 to
+4.8 ps with 28 delay buffers. The final global route left 15 tracks of
overflow, detailed routing ended with no violation, and the flow read setup
+17.8 ps (SS) and hold +8.9 ps (FF).

On the netlist and parasitics of ``signoff run --only parasitics`` for the
top and T6's ``--only clocks`` run, the flat clock script passed:

.. code-block:: text

   clock clk  27508 sinks, 33 of them macro pins, OCV 5%
   latest arrival      481.8 ps  limit 595.0  ok   at g_hub[1].capture_row[103]$_DFF_P_/CLK
   earliest arrival    386.8 ps               at u_rank.theta[27]$_DFFE_PP_/CLK
   skew                 95.1 ps  limit 100.0  ok

The tile budget script still failed on two output groups: ``out_`` took
726.7 ps on the top side against 650 and ``prob_`` 711.7 against 680
(``qrd_`` 653.6 against 670). The worst ``out_`` path runs from tile 3's
``out_token[2]`` to ``capture_token[26]``, which the placer put at
(307.0, 219.5) um beside the store's write logic that it feeds, about 210
um from the tile pin at (485.5, 188.5) um. Timing repair buffered that wire
for slew with 16 small buffers, about 3 ps/um, so the top side took 640 ps
from the tile's output buffer; the path still meets setup by 18.2 ps in the
flat timing. The worst ``prob_`` path is the same kind: tile 0's
``prob_token[2]`` to ``prob_token_q[2]`` at (286.8, 236.8) um, beside the
ranking macro's inputs, about 190 um away. In E2 the same groups took
593.2 and 606.2 ps: where these registers land varies from run to run.

Run R11
-------

R11 kept each tile's ``capture_token`` and ``prob_*_q`` registers to the
band of hub registers over its tile (43 more registers a band), on R10's
commit in a build folder of its own. It did not help: ``out_`` still took
743.1 ps and ``prob_`` 778.1 ps on the flow's parasitics, ``rst_n``
546.3 ps against 455, the flow's setup slack fell to +2.4 ps, and the final
global route left 34 tracks of overflow. In R11 ``capture_token[26]``
stood over tile 3 at (428.5, 204.7) um, about 73 um from its tile pin, yet
the group's figure did not fall, so the wire to that register is not the
whole cause there; the paths through those pins in R11 were not traced
further. The change was dropped, and the two budgets stay open in
``signoff/pending``.

Run R12 later found the cause (record "Repair buffers at the top"). The
small buffers on these wires stood a few microns apart and came from the
repairs' cure of nets into and over blocks against crosstalk, not from the
wire's length. Without that cure both groups met their budgets (474.7 and
408.0 ps), and the ``tile_budgets`` row left ``signoff/pending``.
