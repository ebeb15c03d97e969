Release 1.2
===========

Release 1.2 adds spare cells to both levels, with the metal-only change
stage that uses them. Its first clean run (the candidate, commit e8f6ba0,
runs T11 and S9) missed the flat clock skew with 104.5 ps against 100 ps.
The cause was found in the tile's clock root and in the top's balance of
its hub, and both were cured in the clock scripts. A clean run of commit
966347d (layouts T13 and R15, sign-off runs T14 and S10) then met the skew
with 80.3 ps and passed both sign-offs and every project check, but its
hand-off step failed the view check of the top's timing views by 0.5 ps.
The router wrote those views with a timing term that sign-off does not
count; commit 7a7353a writes them as sign-off times the top. One clean run
of commit 7a7353a (sign-off runs T15 and S12, on the same GDS) passed every
step, and the release bars (runs T16 and S13) passed at both levels:
release 1.2 is the release. The RTL did not change.

Release run
-----------

One ``make signoff`` from a clean clone of commit 7a7353a, cloned beside
the project checkout so that sign-off's lock check compared the locked
limits, with an empty ``build/``, on this machine on 8 threads, in 4,645 s
(04:32 to 05:49 UTC). It rebuilt both levels to the same GDS as the run of
966347d (tile a085eb6798047488, top ca6b1f3f12ea35ff, first 16 hex digits
of SHA-256), signed both off whole with ``--record`` (the figures equalled
the recorded ones, so ``runs/signoff.csv`` did not change), ran every
project check on sign-off's final netlists and parasitics with
``signoff/pending`` empty, and wrote the hand-off. From
``build/signoff/summary.txt``:

.. code-block:: text

   step                     result    seconds  command
   build                    PASS          282  make final-head_tile abstract-head_tile final-kriens_attn
   signoff_head_tile        PASS          842  signoff run signoff/head_tile.toml --record -j 8 --out build/signoff/head_tile
   signoff_kriens_attn      PASS         2540  signoff run signoff/kriens_attn.toml -D outline=wide --record -j 8 --out build/signoff/kriens_attn
   flat_timing              PASS          440  make -k flat-timing CHECK_STAGE=final CHECK_THREADS=4
   flat_clock               PASS          107  make -k clock-flat CHECK_STAGE=final CHECK_THREADS=4
   tile_clock               PASS           20  make -k clock-tile CHECK_STAGE=final CHECK_THREADS=4
   tile_budgets             PASS           95  make -k tile-budgets CHECK_STAGE=final CHECK_THREADS=4
   vt_share                 PASS            2  make -k vt-share CHECK_STAGE=final CHECK_THREADS=4
   reset_x                  PASS            1  make -k reset-x CHECK_STAGE=final CHECK_THREADS=4
   scan_shift               PASS          161  make -k scan-shift CHECK_STAGE=final CHECK_THREADS=4
   spare_reach              PASS            3  make -k spare-reach CHECK_STAGE=final CHECK_THREADS=4
   floorplan_head_tile      PASS            1  make -k check-head_tile CHECK_STAGE=final CHECK_THREADS=4
   floorplan_kriens_attn    PASS            4  make -k check-kriens_attn CHECK_STAGE=final CHECK_THREADS=4
   handoff                  PASS          145  make handoff
   signoff: every step passed or is listed as pending

Flat timing, from the step's log:

.. code-block:: text

   flat func  slow setup worst    +25.4 TNS        0.0  hold worst   +15.8 TNS      0.0  unannotated 0  PASS
   flat func  fast setup worst   +250.1 TNS        0.0  hold worst    +7.9 TNS      0.0  unannotated 0  PASS
   flat shift slow setup worst  +4581.6 TNS        0.0  hold worst   +15.8 TNS      0.0  unannotated 0  PASS
   flat shift fast setup worst  +4796.5 TNS        0.0  hold worst    +7.9 TNS      0.0  unannotated 0  PASS

The flat clock and the tile clock:

.. code-block:: text

   clock clk  27774 sinks, 33 of them macro pins, OCV 5%
   latest arrival      487.9 ps  limit 595.0  ok   at u_store.g_bank[0].u_bank.u_high.u_macro/clk
   earliest arrival    407.7 ps               at u_tile1/u_kv.key_q[209]$_DFF_P_/CLK
   skew                 80.3 ps  limit 100.0  ok

   clock clk  4896 sinks, 6 of them macro pins, OCV 0%          (tile alone)
   latest arrival      191.7 ps  limit 240.0  ok   at u_ctrl.g_mask[9].word[7]$_DFF_P_/CLK
   earliest arrival    169.9 ps               at u_tile1/u_kv.key_q[209]$_DFF_P_/CLK
   skew                 21.9 ps  limit  25.0  ok

Signed off (runs T15 and S12):

.. code-block:: text

   SIGNOFF PASS head_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_layer_cycles=88764 bench_bank_latency_cycles=6 synth_cells=19447 die_area_um2=18115
   core_area_um2=17503 cell_area_um2=3631.6 wire_length_um=1.7609e+05 power_mw=54.918 period_ns=0.909
   setup_slack_ns=0.025413 hold_slack_ns=0.008442 timed_endpoints=21368 exceptions=2 excepted_endpoints=0

   SIGNOFF PASS kriens_attn: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: bench_layer_cycles=88764 bench_bank_latency_cycles=6 synth_cells=24640 die_area_um2=2.0061e+05
   core_area_um2=1.9865e+05 cell_area_um2=6249.3 wire_length_um=1.0382e+06 power_mw=296.52 period_ns=0.909
   setup_slack_ns=0.089059 hold_slack_ns=0.007868 timed_endpoints=41015 exceptions=12 excepted_endpoints=1586
   max_delays_ns=10.909

Both runs' lock check passed (3 of 3 items). The rows of ``head_tile`` and
``kriens_attn`` in ``runs/signoff.csv`` are these runs' (and the run of
966347d's, which gave the same figures); the change trials' rows stand
under their own names.

Hand-off
--------

The hand-off wrote the views of both levels and the pin order, checked
that sign-off read exactly the handed-off files, and its check of the
top's timing views against the routed top passed at both corners. The
largest difference of any port group was 1.0 ps (slow, ``npu_out_`` late
arrival); the APB address setup, which had failed, now differs by 0.2 ps.
From ``build/handoff/kriens_attn/view_check.txt``:

.. code-block:: text

   corner group     check         from    ports     view   routed    diff  result worst port
   slow   apb_      hold          pclk       45     27.3     27.3    -0.2  ok     apb_pwdata[4]
   slow   apb_      setup         pclk       45   1167.1   1167.0    +0.2  ok     apb_paddr[9]
   slow   npu_in_   late          clk         1    700.3    699.5    +0.9  ok     npu_in_ready
   slow   npu_out_  late          clk       267    725.7    725.1    +1.0  ok     npu_out_data[87]
   fast   apb_      setup         pclk       45    583.6    583.4    +0.4  ok     apb_paddr[10]
   fast   npu_out_  late          clk       267    441.2    441.0    +0.6  ok     npu_out_data[60]
   0 rows beyond the tolerance or without a figure on one side

Cause of the view check's failure
---------------------------------

In the run of 966347d the slow view gave ``apb_paddr[4]`` and
``apb_paddr[6]`` to ``[9]`` 10.4 to 10.5 ps more setup than the routed top
(6.4 to 6.5 ps at the fast corner), against a tolerance of 10 ps. The
offset was traced on that run's build, arc by arc along the worst path of
``apb_paddr[8]``, through ``_38309_`` to ``u_apb_regs.apb_prdata[25]``:

* The router's session that writes the view and OpenSTA, which times the
  routed top in the check, read the same database, the same sign-off
  parasitics and the same constraints, and agreed within 0.3 ps on every
  arc but one: the AO32x2 ``_38309_`` took 139.3 ps in the router and
  129.9 ps in OpenSTA, with the same load (14.31 fF) and input slew.
* That gate's inputs A1 and B1 are both driven by one net (``net8027``,
  from ``rebuffer8044``). The router times such inputs as switching
  together by default, and its delay report of the arc added 8.97 ps for
  it (9.4 ps with the 5% late derate). OpenSTA and OpenROAD, read from the
  netlist or from sign-off's own database, time the inputs one by one.
* Sign-off's own setup report of that path (``timing/func/SS/setup.rpt``
  of run S10) carries the arc at 129.9 ps, as OpenSTA does. The view was
  thus pessimistic against sign-off, and the routed side of the check was
  right.
* The worst paths of the four other address inputs pass the same arc
  (B1 to Y of ``_38309_``) into the same register, hence one offset for
  all five. In release 1.1 the check's largest difference was 9.8 ps, on
  the hold of ``apb_paddr[5]`` at the slow corner; whether the same term
  caused it was not traced.

Fix (commits e46a820 and 7a7353a): the session that writes each of the
top's views sets the router to time the inputs of a gate one by one
(``tools/view_settings.tcl``, read by ``flow/common/timing_view.tcl``),
which is sign-off's reading. On the same layouts the slow view's setup on
those inputs fell by 10.26 ps, and the largest difference of the check fell
from 10.5 to 1.0 ps. The tolerance stayed 10 ps.

The tile's views, which the top was built and signed off with, are still
written with the router's default. Written with the new setting on the
same tile, they differ by at most 2.6 ps (the minimum period, slow) and
1.2 ps on a port (``out_ready`` hold, slow; 0.4 ps fast), each lower, so
the handed-off tile views are the more pessimistic. Changing them would
lay out the top anew, which this release did not do.

Release bars
------------

On the same build, ``signoff run signoff/NAME.toml --release -j 14 --out
build/release/NAME`` ran whole at each level, one after the other:

.. code-block:: text

   SIGNOFF PASS head_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults     (614 s, run T16)
   SIGNOFF PASS kriens_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults           (1,965 s, run S13)

Both runs' lock check passed (3 of 3 items), and their record check,
which reads ``runs/signoff.csv``, passed (16 of 16 items at the tile, 17
of 17 at the top). Release 1.2 is the release.

Cause of the candidate's skew
-----------------------------

The candidate (clean run of commit e8f6ba0, runs T11 and S9) missed the
flat skew with 104.5 ps. Without on-chip variation it came to 60.7 ps,
against 42.6 ps in release 1.1. We compared the branch with the same branch
of release 1.1 (both layouts rebuilt from their commits) stage by stage,
and the whole clock of both levels sink by sink, with nominal delays at SS
on each build's final parasitics. Two causes add up.

The tile's insertion changed with its driver. The tree builder put the
tile's root buffer (``clkbuf_0_clk``) within 2 um of the ``clk`` pin in
release 1.1, and 74 um from it in the candidate, in the middle of the
sinks, with one level fewer in the tree. The pin then drove that wire
itself. Behind sign-off's port driver the tile's mean insertion stayed
where it was (181.7 ps against 182.9), but behind the top's pin buffer the
wire came to 11.5 ps with a 40 ps slew at the root, and the tile's
registers came 171.6 ps after that buffer's output, against 183.7 ps in
release 1.1. The top balances its hub to the tile pins plus a fixed
insertion (182.9 ps), so every hub branch landed about 11 ps after the
tiles' registers. In the flat timing the hub's mean arrival was 449.9 ps
against 434.7 to 439.8 ps for the four tiles (release 1.1: 438.6 ps
against 442.3 to 446.2 ps).

.. list-table::
   :header-rows: 1

   * - Tile 0's capture branch
     - Release 1.1
     - Candidate
   * - Delay buffers ahead of the gate
     - 2 (one on placement, one on the global route)
     - 3 (one on placement, two on the global route)
   * - Leaves, registers, cells from the port to a register
     - 8, 256, 13
     - 9, 256, 14
   * - Offset from the tile sinks' mean, balance on placement
     - 4.7 ps late
     - 0.8 ps early
   * - Offset, balance on the global route
     - 3.5 ps late
     - 7.4 ps late
   * - Offset on the final parasitics, against the pins plus 182.9 ps
     - 0.0 ps
     - 11.9 ps late (latest register 14.5 ps)
   * - Spread of the branch's registers
     - 4.3 ps
     - 5.4 ps

The branch itself was late as a whole: its nine leaves lay within 5 ps of
each other, and none holds a spare. The balance on the global route steps
in delay buffers of about 23 ps and only delays early branches; it took
this branch from early to 7.4 ps late with its second route buffer, within
its 10 ps tolerance. Detailed routing then moved the branches by -5 to +17
ps against the global route in both releases, and this one by 4.5 ps the
wrong way. In the candidate the branches' means ended from 14 ps early to
12 ps late, in release 1.1 from 16 ps early to 6 ps late. The spares added
110 flops to the quarter trees (quarters 0 and 3 went from 35 and 23 sinks
to 115 and 51) and moved the hub's cells, which changed the tree builder's
clusters, the balance's rounds and where each branch ended, but they are
not on the late branch. Release 1.1's margin rested on the same
coarse balance, with its latest branch at 6 ps.

Fix
---

Each cause is cured where it arises, and three attempts were judged on the
build's own final files before the release run (the flat clock script on
the flow's final netlists and SPEF, which read 1.8 ps below sign-off's on
the candidate):

.. list-table::
   :header-rows: 1

   * - Attempt (layouts)
     - Change
     - Flat skew, 5% OCV
     - Nominal
     - Tile spread
   * - Candidate (T10, R13)
     - none
     - 102.7 ps
     - 59.1 ps
     - 23.1 ps
   * - 1 (T12, R14)
     - clock input buffer in the tile, hub trim after detailed routing
     - 86.6 ps
     - 41.9 ps
     - 24.4 ps
   * - 2 (T13, R15)
     - as 1, and the tile's gated branches trimmed too
     - 79.0 ps
     - 34.2 ps
     - 21.9 ps

Tile clock input. A buffer (``BUFx12f``, ``flow/head_tile/clock_input.tcl``)
now stands at the ``clk`` pin and drives the wire to the tree's root, so
that the tile's insertion no longer depends on what drives the pin. In run
R14 the tile's registers came 182.6 ps after that buffer in the flat
timing, and the top's setting of the tile's insertion became 183.5 ps
(``TILE_CLOCK_INSERTION``).

Trim after detailed routing. The top measures each hub branch on the
extracted wires of the detailed route and brings it within 3 ps of the
tile sinks' mean, and each tile pin to the latest of the four, by swapping
the threshold voltage of the cells that the branch alone passes through:
its delay buffers, its clock gate or tap, and the buffers that its root
alone drives (``flow/kriens_attn/clock_trim.tcl``). The swaps keep the
footprint and the pins, so no wire changes, and timing is repaired after
them. The delay buffers of the balances are now LVT, so that each can be
made faster or slower; the clock gates are RVT from synthesis and can be
made faster. A late branch is brought in by a faster gate or delay buffer,
and not only the early ones delayed. In R15 the trim made 35 swaps and
left the branches from 2.1 ps late to 3.0 ps early (before it: 9.1 ps late
to 13.6 ps early).

Tile trim. With the clock input buffer the tile's own spread came to
24.4 ps against its 25 ps limit. Its key gate's registers came 4.4 ps
after the tile's mean and the softmax row gate's 3.6 ps before it. The
tile now trims each clock gate's branch to the registers' mean the same
way (``flow/head_tile/clock_trim.tcl``), two swaps in T13, and its spread
fell to 21.9 ps.

Release 1.1 against release 1.2
-------------------------------

Release 1.1 from its release run (T8, S6), the candidate from its clean
run (T11, S9), release 1.2 from its release run (T15, S12; the run of
966347d, T14 and S10, gave the same figures on the same GDS), and the
project checks on those layouts.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1
     - Candidate
     - Release 1.2
   * - Placed cells, tile and top (sign-off's count)
     - 23,002 and 38,809
     - 23,227 and 41,178
     - 23,246 and 41,496
   * - Spares, tile (each of four) and top
     - none
     - 357 and 845
     - 357 and 844
   * - Synthesized cells, tile and top
     - 19,447 and 25,179
     - 19,447 and 24,648
     - 19,447 and 24,640
   * - Utilization, tile and top
     - 57.14% and 45.48%
     - 57.22% and 45.64%
     - 57.23% and 45.65%
   * - Wire length, tile and top
     - 174,997 um and 1,051,578 um
     - 176,339 um and 1,031,773 um
     - 176,090 um and 1,038,170 um
   * - Power, tile and top (top with four tiles)
     - 54.859 mW and 295.621 mW
     - 54.868 mW and 296.304 mW
     - 54.918 mW and 296.516 mW
   * - Drop, tile, VDD and VSS
     - 0.80% and 0.69%
     - 0.80% and 0.73%
     - 0.80% and 0.89%
   * - Drop, top, VDD and VSS
     - 1.58% and 1.48%
     - 1.57% and 1.48%
     - 1.57% and 1.48%
   * - Drop summed, VDD and VSS
     - 2.38% and 2.17%
     - 2.37% and 2.21%
     - 2.37% and 2.37%
   * - Setup and hold, tile (SS, FF)
     - +25.9 ps and +8.2 ps
     - +26.4 ps and +8.2 ps
     - +25.4 ps and +8.4 ps
   * - Setup and hold, top (SS, FF)
     - +34.6 ps and +11.4 ps
     - +97.0 ps and +7.5 ps
     - +89.1 ps and +7.9 ps
   * - Flat timing, worst of func and shift
     - setup +25.9 ps; hold +23.5 ps (SS), +8.2 ps (FF)
     - setup +26.4 ps; hold +5.2 ps (SS), +8.2 ps (FF)
     - setup +25.4 ps; hold +15.8 ps (SS), +7.9 ps (FF)
   * - Flat clock, latest and skew, 5% OCV
     - 473.6 ps, 85.5 ps
     - 492.6 ps, 104.5 ps (failed)
     - 487.9 ps, 80.3 ps
   * - Tile clock alone, latest and spread
     - 192.8 ps, 23.4 ps
     - 193.5 ps, 23.1 ps
     - 191.7 ps, 21.9 ps
   * - Clock latency and skew by sign-off, tile and top
     - 182.9 and 13.2 ps, 429.9 and 167.7 ps
     - 181.7 and 14.3 ps, 441.1 and 135.8 ps
     - 182.5 and 13.0 ps, 449.0 and 141.1 ps
   * - Least tile budget margin
     - 61.9 ps (``qrd_``)
     - 15.0 ps (``rst_``)
     - 61.0 ps (``qrd_``)
   * - SLVT share, tile and top
     - 11.0% and 2.8%
     - 15.8% and 2.6%
     - 17.3% and 2.9%
   * - GDS, tile and top
     - 15f477e2d1ad38b0 and bef762960927333f
     - d7fe6279677d3a9d and 512fc2a93d345a2b
     - a085eb6798047488 and ca6b1f3f12ea35ff

The candidate's record named ``qrd_`` at 53.9 ps as its least budget
margin; its ``rst_`` group had 15.0 ps, which was the least.

Other figures that moved
------------------------

Each of these was traced on the builds of both releases and the
candidate. The spares' placement caused none of them directly, so none
needed a placement rule of its own.

* Tile SLVT share (cells): 11.0% in release 1.1, 15.8% in the candidate,
  17.3% in release 1.2, against 35%. Synthesis gives 17.4% and placement
  20.6% in every build. In release 1.1 the timing repair after the tree
  started from 5 failing endpoints (-75.6 ps), resized 13,225 cells for
  slack and area, and took SLVT from 4,324 to 2,523 cells. The candidate's
  tree met timing (+6.8 ps), so that pass changed 10 cells, and the
  smaller one at the global route brought the share to 16.3%. None of the
  spares is SLVT. On a copy of the candidate's tree stage,
  ``repair_timing -recover_power 100`` and a 25 ps setup margin left the
  share as it was. Release 1.1's figure was thus a by-product of its
  failing tree, and no rule of the flow lowers the share today.
* Least tile budget margin: the candidate's was ``rst_`` at 15.0 ps (its
  record named ``qrd_``). The top's reset flop for tile 3 was clocked
  14.4 ps later, tile 3's registers 11.6 ps earlier, and the top's wire to
  the pin ran 48 ps longer. The first two were the clock's; in release 1.2
  ``rst_`` has 70.5 ps, and the least margin is ``qrd_`` at 61.0 ps
  against 61.9 in release 1.1.
* Flat hold at SS: the candidate's worst was tile 0's
  ``u_softmax.out_data[190]`` into the hub's ``g_hub[0].capture_row[190]``
  at +5.2 ps. Its capture clock was the late branch, 22 ps later than in
  release 1.1. Against the tile's view the top saw +7.5 ps there, above
  its 5 ps margin, so its repair left out the hold buffer that release 1.1
  had (39.6 ps), and the tile's launch was 18.8 ps faster. With the branch
  trimmed, release 1.2's worst flat hold at SS is +15.8 ps.
* Top setup (+34.6 ps, +97.0 ps, +89.1 ps): the paths that moved lie in
  the top alone. Release 1.1's worst, ``npu_in_data[222]`` into
  ``u_ingress.land_data[222]``, ran through a slow HB1xp67 repair buffer
  (127 ps), which the candidate's repair did not use, and its capture
  clock came 14.6 ps later. The worst is now in ``u_egress.u_search``.
* Top synthesized cells (25,179, 24,648, 24,640): the top's only changed
  input is the tile's slow view, and synthesis maps the top slightly
  differently against it. In the candidate's view the tile's clock pin had
  9.97 fF (the 74 um wire to the root) against 2.48 fF, and its arcs 15 ps
  less clock insertion. The views themselves are right: each corner's was
  written in a session of its own, the fast view holds fast values (clock
  to output 150 to 194 ps against 229 to 336 ps slow), no arc carries the
  port driver, and view and flat timing agreed within 2 to 5 ps on the
  paths that cross the tile in both builds. With the clock input buffer
  the pin has 2.47 fF again.
* Tile drop on VSS: 0.73% in the candidate and 0.89% in release 1.2,
  against 1.0%, at the clock leaf buffer ``clkbuf_leaf_73_clk`` (76.3,
  81.5 um), which has the same master and place in both, at the east end
  of a row beside the value memories. Read from sign-off's own files of
  both runs: the VSS grid is the same (17,335 special-wire shapes, none
  added or removed), the power of the cells within 10 um of that point is
  the same (0.616 and 0.620 mW, the buffer itself 0.0214 mW in both), and
  the tile's power differs by 0.05 mW. The rise is regional: the worst
  node of each 10 um square rose by about 1.1 mV over the 20 by 20 um
  around the point, and by under 0.5 mV elsewhere. The solver's network
  has 57 resistors fewer (348,138 against 348,195). Which connections those
  are, and so why the drop rose, was not traced.

What failed or went unchecked
-----------------------------

* The run of 966347d failed the hand-off's view check by 0.5 ps, from a
  timing term in the router's view that sign-off does not count (above);
  the release run of 7a7353a passed it.
* The tile's hand-off views keep the router's default reading of inputs
  that one signal drives, pessimistic by at most 2.6 ps against sign-off's
  (above).
* The project's own flat checks and the view check time in OpenSTA, and
  sign-off in OpenROAD; on the traced path both gave the same arc delays.
* The first clean run of commit d26d8a8 stopped at the scan shift check,
  which had no model for the faster clock gates; it passed after the fix
  on the same layouts.
* The fix was judged on the flow's own final files before the release
  run, which read the candidate's flat skew 1.8 ps below sign-off's; the
  release run's own figures are those above.
* The tile's drop on VSS rose from 0.73% to 0.89%, within 1.0%, at a clock
  leaf buffer that did not move, with the same grid and the same power
  nearby; the cause was not traced.
* The tile's SLVT share is 17.3%, within 35%; release 1.1's 11.0% came
  from a repair that its failing tree forced, and the flow has no step
  that recovers threshold voltage.
* The compact outline (``make OUTLINE=compact``) builds to its final
  global route with the spares and the clock changes, 7 tracks over (run
  K16). It is not routed.
* Seven mutants of the tile and two of the top survive within the bars, as
  in release 1.1 (record "Mutant survivors").
* The SRAM macros have typical timing views only and no layout in the kit,
  so every figure that rests on them is an estimate, and DRC and LVS saw
  only their abstracts.
