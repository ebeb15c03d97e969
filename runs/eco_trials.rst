Metal-only change trials
========================

We tried the metal-only change stage (``make eco-LEVEL ECO=FILE``) once at
each level on the layout of the release 1.2 candidate (X1 and X2), and
once at the tile on the layout of release 1.2 (X3), whose tile was then
carried into the top's sign-off. The trials are not released. Their
patches are in ``tests/cases/eco`` as the stage's test inputs, each with
its reason at its head.

X1 and X2 ran at commit ca03c65 in a working build that holds the same GDS
as the candidate's clean run (tile d7fe6279677d3a9d, top
512fc2a93d345a2b), the layout steps on 4 threads. At that commit the stage
built a patch for each changed endpoint, the only method it had. The stage
now first looks for internal nets where a change enters and keeps the
per-endpoint patches as the fallback (specification, section "Metal-only
change stage"). Extraction and mapping alone, run again with the current
stage on the candidate's netlists, chose the net-level method for three
age bits of X1 and per-endpoint patches for the rest (14 spares against
18), and per-endpoint patches for every endpoint of X2, since no internal
net corrects two or more of its endpoints. Those runs were not laid out.

Trial X1, tile
--------------

The patch delays the layer's done flag by one cycle (a new register for
``row_taken && row_last``) and stops the slot age counter at 14 instead of
15. A slot still starts from an age of 11, so the second part keeps the
function, and it is the changed constant.

Extraction compared 5,838 endpoints and found 6 changed: the done flag,
the four age bits and the new register. Two age bits were corrected by one
gate over released nets, the others took their cones, 8 cells in all over
14 released nets. Mapped onto the spare types they needed 18 spares:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Spares used
     - Distance to the pins joined
   * - 008
     - ao21, inv2, inv4, nand2, oa21
     - 9.9 to 15.9 um
   * - 009
     - flop (``last_taken``), inv2
     - 13.0 to 18.2 um
   * - 011
     - inv2, inv4, two nand2, two nor2, oa21
     - 5.1 to 11.9 um
   * - 012
     - inv2, inv4, two nor2
     - 1.8 to 23.2 um

The spare flop was already on the clock tree and in scan chain order, so
the change touched neither. 39 nets were rerouted, 17 of them new. They
carried 216.1 um of wire before and 641.5 um after (+425.3 um). Detailed
routing ended with no violation.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Candidate (T11)
     - After X1
   * - Setup slack, SS
     - +26.4 ps
     - +26.5 ps
   * - Hold slack, FF
     - +8.2 ps
     - +8.2 ps
   * - Clock latency, mean at the registers, SS
     - 181.7 ps
     - 181.8 ps
   * - Clock skew
     - 14.3 ps
     - 14.2 ps
   * - Wire length
     - 176,339 um
     - 176,764 um
   * - Power
     - 54.868 mW
     - 54.869 mW
   * - Drop
     - 0.80%
     - 0.80%

The base-layer check passed: 64,088 instances before and after with the
same master, origin and orientation, 206 cells equal on every layer, and
the top cell equal outside the metals and vias from M1 up. The stage took
30 s up to the base-layer check.

The trial's sign-off ran whole with ``--record`` (957 s on 4 threads):

.. code-block:: text

   SIGNOFF PASS head_tile-eco-head_tile_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its ``[frozen]`` check held the base layers, the clock tree, the ports, the
pins, their order and the outline against the released DEF. Its ``rtl``
check proved the changed netlist equal to the changed RTL, and ``equiv``
to the changed RTL's synthesis. The locked bench passed on the changed
RTL, so it does not tell the done flag's extra cycle apart, and the age
counter's change keeps the function.

Trial X2, top
-------------

The patch sets the ID register to 0x4B410101 (revision 1) and adds bit 31
of STATUS, a flag that a write to a read-only or unmapped address sets
until reset. It needs a flop on ``pclk``.

Extraction compared 11,590 endpoints and found 3 changed: ``apb_prdata[0]``,
corrected by an OR over two released nets (the read of the ID address),
``apb_prdata[31]``, which took its 5-cell cone, and the new flag register.
The patch of 11 cells over 25 released nets mapped onto 26 spares in seven
clusters (007, 016, 017, 018, 026, 027, 033), the flag on
``spare_007_flop_pclk``, the farthest spare 49.0 um from the middle of the
pins that it joins. Six released nets then ran more than 25 um to the
patch, and each took a spare buffer near its driver, 32 spares in all.
65 nets were rerouted, 31 of them new, with 688.2 um of wire before and
3,207.4 um after (+2,519.3 um), and detailed routing ended with no
violation. The base-layer check passed. The stage took 75 s up to the
base-layer check.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Candidate (S9)
     - After X2
   * - Setup slack, SS
     - +97.0 ps
     - +97.2 ps
   * - Hold slack, FF
     - +7.5 ps
     - +7.5 ps
   * - Clock latency, mean at the registers, SS
     - 441.1 ps
     - 441.1 ps
   * - Clock skew
     - 135.8 ps
     - 135.8 ps
   * - Wire length
     - 1,031,773 um
     - 1,034,292 um
   * - Power
     - 296.304 mW
     - 296.304 mW
   * - Drop, VDD and VSS
     - 1.57% and 1.48%
     - 1.57% and 1.48%

Sign-off's clock skew here is its own figure for the timer, over the
top's clock pins, and not the specification's flat skew, which the flat
clock script measures. The ``[frozen]`` checks (base layers, clock tree,
ports, pins, pin order, outline), the ``rtl`` and ``equiv`` proofs and
every other check of the logic, timing and layout groups passed in a
first run of those groups (SIGNOFF PARTIAL, 20 checks, 408 s). The whole
run that followed, with ``--record`` (2,494 s on 8 threads), ended:

.. code-block:: text

   FAIL  bench        14 of 15 items passed
         fail run/test=apb: BENCH FAIL: 20 errors, after: ERROR [apb 132.500 ns cycle 146]
         read of 000 gave 4b410101, expected 4b410100
   ERROR coverage     1 of 2 items passed
   ERROR mutants      0 of 1 items passed
   FAIL  gatesim      20 of 22 items passed
   PASS  drc          3 of 3 items passed
   FAIL  levels       0 of 1 items passed
         fail head_tile: no run of its own has judged this GDS
   SIGNOFF FAIL kriens_attn-eco-kriens_attn_trial (not signed off): 25 passed;
   failed: bench, coverage, mutants, gatesim, levels

The locked bench's APB test reads the ID register and finds the new value
0x4B410101 where it expects 0x4B410100, as the change intends, and the
checks that run the bench (gate simulation on the synthesized and on the
final netlist, coverage and mutants) fail with it. Gate simulation of the
final netlist reading the new value is itself a sign that the rewired
spares carry the change. The ``levels`` check looks for a whole sign-off of
the tile on this GDS in the build's own sign-off folder; in the working
build the tile's run had been written to another folder, while the clean
run's ``levels`` check passed on the same tile GDS. The whole run's power
figure (76.8 mW) comes from the shortened bench workload and is not
compared.

Without those buffers, the first layout of this trial failed sign-off's
slew limit on five pins of one net at the slow corner (0.334 ns at
``spare_016_oa21/A2`` against 0.32): the net of an SDFHx1's QN, which now
also ran 49 um to the patch. The stage now buffers such nets with free
spares, longest runs first.

The first mapping of an earlier form of this patch, without the
correction over two released nets, needed 41 spares and found six OA21 and
one NOR2 beyond reach. Mapping again without OA21 and AO21 needed 55 and
then 57, with NOR2 beyond reach, and the stage stopped and listed each
cell that it lacked.

Trial X3, tile, a change at a net of wide fanout
------------------------------------------------

The patch (``tests/cases/eco/head_tile_age.patch``) lets a slot start only
once the slot age counter has reached 12 instead of 11. The age
comparison feeds ``start``, which many registers of the control read. A
first trial of this change on the candidate stopped, since a patch for
each changed endpoint needed more spares than lay within 25 um. The stage
now takes such a change at the net where it enters. X3 ran on
the layout of release 1.2 (the release run's build, tile GDS
a085eb6798047488, layout T13) at commit 1be3098, the layout steps on 4 threads.

Extraction compared 5,837 endpoints and found 39 changed. It used the
net-level method: one internal net, ``_05878_`` (the output of the AO21
``_22085_`` ahead of ``slot_ready``), corrects all 39 when it is driven
with its old value AND ``u_ctrl.age[2]``, since an age of 11 is the only
value of at least 11 with bit 2 clear. The patch is one gate, against 637
cells for the 39 endpoints' own patches; 29 candidate nets were
simulated. Mapped onto the spare types, the gate became an inverter and a
NOR2, both in cluster 011:

.. list-table::
   :header-rows: 1

   * - Spare
     - Patch cell
     - Distance to the middle of its pins
   * - ``spare_011_inv4`` (INVx4, for the mapped INVx2)
     - inverts the old value of ``_05878_``
     - 12.7 um
   * - ``spare_011_nor2_1``
     - drives ``_05878_``
     - 7.0 um

The AO21 now drives a new net to the spare inverter, and the NOR2 drives
``_05878_`` with its released loads. Five nets were rerouted, two of them
new, with 9.7 um of wire before and 44.5 um after (+34.9 um); detailed
routing ended with no violation. The base-layer check passed: 64,043
instances with the same master, origin and orientation, 208 cells equal
on every layer, and the top cell equal outside the metals and vias from M1
up. The stage took 33 s up to the base-layer check, 15 s of it in
extraction.

The equivalence check compares the changed layout with the released
synthesis carrying the same patch (``synth/reference.v``, written by
``scripts/eco_reference.py``). A first whole sign-off compared it with the
changed RTL's own synthesis, which had rebuilt an unchanged product path of
``u_score`` (19,740 cells against 19,447), and ``equiv`` left 12 registers
of ``u_score.pair_q`` undecided (ERROR, 28 other checks passed). With the
reference, ``equiv`` proved every output, register, clock, reset and macro
input (run alone, then in the whole run).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.2 run (T14)
     - After X3
   * - Setup slack, SS
     - +25.4 ps
     - +25.4 ps
   * - Hold slack, FF
     - +8.4 ps
     - +8.4 ps
   * - Clock latency, mean at the registers, SS
     - 182.5 ps
     - 182.5 ps
   * - Clock skew
     - 13.0 ps
     - 13.0 ps
   * - Wire length
     - 176,090 um
     - 176,125 um
   * - Power
     - 54.918 mW
     - 54.918 mW
   * - Drop, VDD and VSS
     - 0.80% and 0.89%
     - 0.80% and 0.89%

The whole sign-off with ``--record`` took 567 s on 8 threads:

.. code-block:: text

   SIGNOFF PASS head_tile-eco-head_tile_age: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its ``[frozen]`` check found no change of base layers, clock tree, ports,
pins, pin order or outline against the released DEF. ``rtl`` proved the
changed layout against the changed RTL on every output, clock, reset and
macro input and on 4,445 of 4,885 registers' next states; 440 compare
points of the tile's product paths rest on 64 random runs of 20,000
cycles, with no difference. The locked bench passed on the changed RTL:
its layer time stayed at 88,764 cycles, so it does not tell the later slot
start apart.

Tile X3 at the top
------------------

X3's tile was carried into the top with ``make eco-top-head_tile``, on
the release 1.2 run's top (layout R15) without a change of the top's own
DEF, netlist or parasitics. Its slow, typical and fast views were written
from X3's final database, one session a corner, and its LEF came out equal
to the released one. The flow's GDS merge of the released top DEF with
the released tile reproduced the released top GDS byte for byte, and the
merge with X3's tile held four tiles whose shapes equal X3's GDS (8,853,541
shapes on 36 layers). These steps took 70 s.

The top's whole sign-off with X3's views, GDS and RTL (run S11,
``--record``, its own ``--out``, 2,631 s on 8 threads):

.. code-block:: text

   SIGNOFF PASS kriens_attn-tile-eco-head_tile_age: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  levels       head_tile: build/eco/head_tile/head_tile_age/signoff/report.json says PASS

The ``levels`` check found X3's own sign-off run on the same GDS and RTL.
``rtl`` and ``equiv`` passed on the top with the changed tile RTL. The
top's own figures are those of S10, since nothing of the top changed:
setup +89.1 ps, hold +7.9 ps, drop 1.57% and 1.48%, 296.52 mW. The locked
bench passed here too, since the later slot start does not change its
layer time. ``[frozen]`` is not applicable: sign-off refuses a start
layout that is the final layout itself, and the byte-for-byte merge holds
the top's own layout instead.

The project's flat checks on the two sign-off runs' netlists and
parasitics (``make eco-top-checks``):

.. code-block:: text

   flat func  slow setup worst    +25.4 TNS        0.0  hold worst   +15.8 TNS      0.0  unannotated 0  PASS
   flat func  fast setup worst   +250.1 TNS        0.0  hold worst    +7.9 TNS      0.0  unannotated 0  PASS
   flat shift slow setup worst  +4581.6 TNS        0.0  hold worst   +15.8 TNS      0.0  unannotated 0  PASS
   flat shift fast setup worst  +4796.5 TNS        0.0  hold worst    +7.9 TNS      0.0  unannotated 0  PASS
   latest arrival      487.9 ps  limit 595.0  ok   at u_store.g_bank[0].u_bank.u_high.u_macro/clk
   skew                 80.2 ps  limit 100.0  ok
   qrd    output      36      670.0      609.0      61.0  u_tile2/qrd_token[0]   (least margin)
   tile budgets PASS

Every figure equals the release 1.2 run's within 0.1 ps (flat skew 80.2
ps against 80.3), since the patch moved no clock and one gate deep inside
the tile's control.

What failed or went unchecked
-----------------------------

* X1 and X2 ran with the per-endpoint method, the stage's only one at the
  time, on the candidate's layout; they were not run again on release
  1.2's layouts. The age limit change first stopped that method (it then
  reached ``start``, which 39 changed endpoints read), and X3 took it at
  the internal net.
* The top trial's sign-off failed where the function changed on purpose
  (the locked bench and the checks built on it), and on ``levels`` for
  the reason above. No waiver was written for either.
* X3's first whole sign-off failed ``equiv`` with 12 registers undecided
  against the changed RTL's own synthesis; the stage now gives that check
  the released synthesis with the same patch where the patch allows. A
  patch with new registers or with nets that only the layout has still
  takes the changed RTL's synthesis.
* The net-level method chose one net in every run so far; a patch that
  drives several nets, and a spare buffer on a driven net, have not been
  tried on the design. Its search is simulation only and selects; the
  stage's sign-off proves the result.
* The reach of each spare is measured to the middle of the pins it joins,
  not along the wire, and the patch is not timed before it is routed.
