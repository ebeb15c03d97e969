Metal-only change trials
========================

We tried the metal-only change stage (``make eco-LEVEL ECO=FILE``) once at
each level, on the layout of the release 1.2 candidate. The working build
that the trials ran in holds the same GDS as the candidate's clean run
(tile d7fe6279677d3a9d, top 512fc2a93d345a2b). The trials are not
released. Their patches are in ``tests/cases/eco`` as the stage's test
inputs, each with its reason at its head. Both ran at commit ca03c65, the
layout steps on 4 threads.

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

What failed or went unchecked
-----------------------------

* A first tile trial changed the slot start's age limit. That moves
  ``start``, which 46 registers read, and the patch, built for each
  endpoint, needed more spares of several types than lie within 25 um.
  The stage stopped and named them, as it should. Patches are not
  corrected at an internal net, so a change at a net of wide fanout cannot
  be taken by the spares.
* The top trial's sign-off failed where the function changed on purpose
  (the locked bench and the checks built on it), and on ``levels`` for
  the reason above. No waiver was written for either.
* A tile change changes the four copies at the top. The top was not signed
  off with X1's tile, since X1 is not released.
* The reach of each spare is measured to the middle of the pins it joins,
  not along the wire, and the patch is not timed before it is routed.
