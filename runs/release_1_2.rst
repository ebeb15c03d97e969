Release 1.2
===========

Release 1.2 was to add spare cells to both levels. Its clean run missed
one target, so it was not released, and release 1.1 (commit 4b2e6bb)
stays the release. The miss is the flat clock skew: 104.5 ps over every
flop and macro clock pin of both levels, against 100 ps.

The run was one ``make signoff`` from a clean clone of commit e8f6ba0 with
an empty ``build/``, on this machine on 8 threads, from 2026-12-22 20:47
UTC. It differs from release 1.1 in the spare cells of both levels
(record "Spare cells") and in the metal-only change stage, which does not
touch the layouts. The RTL did not change. The run rebuilt both levels to
the GDS of the working build (layouts T10 and R13), signed them off whole
with ``--record`` (runs T11 and S9, both SIGNOFF PASS), passed flat timing,
and stopped at the flat clock check. The remaining project checks were
then run by hand on the same build, and each passed. The hand-off views
and the ``--release`` runs were not made.

Steps
-----

From ``build/signoff/summary.txt`` of the clean run, and the checks run by
hand after it on the same build:

.. code-block:: text

   step                     result    seconds  command
   build                    PASS          246  make final-head_tile abstract-head_tile final-kriens_attn
   signoff_head_tile        PASS          711  signoff run signoff/head_tile.toml --record -j 8 --out build/signoff/head_tile
   signoff_kriens_attn      PASS         2609  signoff run signoff/kriens_attn.toml -D outline=wide --record -j 8 --out build/signoff/kriens_attn
   flat_timing              PASS          443  make -k flat-timing CHECK_STAGE=final CHECK_THREADS=4
   flat_clock               FAIL          108  make -k clock-flat CHECK_STAGE=final CHECK_THREADS=4
   signoff: FAIL at flat_clock

   by hand, CHECK_STAGE=final: clock-tile, tile-budgets, vt-share, reset-x, scan-shift,
   spare-reach, check-head_tile, check-kriens_attn all PASS

The flat clock check:

.. code-block:: text

   clock clk  27774 sinks, 33 of them macro pins, OCV 5%
   latest arrival      492.6 ps  limit 595.0  ok   at g_hub[0].capture_row[69]$_DFF_P_/CLK
   earliest arrival    388.0 ps               at u_tile3/u_softmax.out_data[59]$_DFF_P_/CLK
   skew                104.5 ps  limit 100.0  FAIL

Cause
-----

The same check without on-chip variation (``OCV=0``) gives 60.7 ps for
release 1.2 and 42.6 ps for release 1.1. The earliest sink stays where it
was (408.5 ps without variation). The latest moved from a store read
register at 451.0 ps to the hub's capture registers of tile 0's group at
469.1 ps, 18 ps later. The top's global route balance already showed one
hub branch 10.6 ps after the tile sinks' mean of 448.7 ps (release 1.1:
8.4 ps after 449.4 ps). The balance only delays early branches, so a late
branch sets the skew, and 5% variation on about 450 ps of insertion adds
the rest. The latest sink's leaf (``clknet_leaf_7__11168_``) drives 30 capture
registers of tile 0's group behind the capture clock gate, and no spare.
The spares changed the hub's placement and put 110 more flops on its tree,
and the gated branch came out late. Why this branch moved was not
determined further.

Two ways to close it are open: delay every other branch and the tiles'
feeds by the late branch's excess in the balance, or rebuild the late
branch so that it arrives with the others.

Signed-off figures
------------------

.. code-block:: text

   SIGNOFF PASS head_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: bench_layer_cycles=88764 bench_bank_latency_cycles=6 synth_cells=19447 die_area_um2=18115
   core_area_um2=17503 cell_area_um2=3629.4 wire_length_um=1.7634e+05 power_mw=54.868 period_ns=0.909
   setup_slack_ns=0.026441 hold_slack_ns=0.008196 timed_endpoints=21368 exceptions=2 excepted_endpoints=0

   SIGNOFF PASS kriens_attn: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: bench_layer_cycles=88764 bench_bank_latency_cycles=6 synth_cells=24648 die_area_um2=2.0061e+05
   core_area_um2=1.9865e+05 cell_area_um2=6243.1 wire_length_um=1.0318e+06 power_mw=296.3 period_ns=0.909
   setup_slack_ns=0.097024 hold_slack_ns=0.007462 timed_endpoints=41017 exceptions=12 excepted_endpoints=1586
   max_delays_ns=10.909

The clean clone stood outside the folder that holds the locked files, so
the lock check had nothing to compare there. It passed in the trials'
sign-off (record "Metal-only change trials") and runs in CI. The recorded
rows in ``runs/signoff.csv`` are these two runs'.

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (T8, S6)
     - Release 1.2 (T11, S9)
   * - Placed cells, tile and top (sign-off's count)
     - 23,002 and 38,809
     - 23,227 and 41,178
   * - Spares, tile (each of four)
     - none
     - 357 in 21 clusters: 21 each of inv2, inv4, buf2, buf4, ao21, oa21,
       ao22, xor2, xnor2, tiehi and tielo, 42 each of nand2, nor2 and flop
   * - Spares, top
     - none
     - 845 in 49 clusters: 49 of each single kind, 98 each of nand2, nor2
       and flop on ``clk``, 12 flops on ``pclk``
   * - Synthesized cells, tile and top
     - 19,447 and 25,179
     - 19,447 and 24,648
   * - Utilization, tile and top
     - 57.14% and 45.48%
     - 57.22% and 45.64%
   * - Wire length, tile and top
     - 174,997 um and 1,051,578 um
     - 176,339 um and 1,031,773 um
   * - Power, tile and top (top with four tiles)
     - 54.859 mW and 295.621 mW
     - 54.868 mW and 296.304 mW
   * - Drop, tile, VDD and VSS
     - 0.80% and 0.69%
     - 0.80% and 0.73%
   * - Drop, top, VDD and VSS
     - 1.58% and 1.48%
     - 1.57% and 1.48%
   * - Drop summed, VDD and VSS
     - 2.38% and 2.17%
     - 2.37% and 2.21%
   * - Setup and hold, tile (SS, FF)
     - +25.9 ps and +8.2 ps
     - +26.4 ps and +8.2 ps
   * - Setup and hold, top (SS, FF)
     - +34.6 ps and +11.4 ps
     - +97.0 ps and +7.5 ps
   * - Setup and hold, flat (worst of SS and FF)
     - no miss; hold +23.5 ps (SS), +8.2 ps (FF)
     - no miss; hold +5.2 ps (SS), +8.2 ps (FF)
   * - Clock insertion and skew, flat, 5% OCV
     - 473.6 ps latest, 85.5 ps
     - 492.6 ps latest, 104.5 ps (limit 100 ps, failed)
   * - Clock insertion and spread, tile alone
     - 192.8 ps latest, 23.4 ps
     - 193.5 ps latest, 23.1 ps
   * - Clock latency and skew by sign-off, tile and top
     - 182.9 and 13.2 ps, 429.9 and 167.7 ps
     - 181.7 and 14.3 ps, 441.1 and 135.8 ps
   * - Least tile budget margin
     - 61.9 ps (``qrd_``)
     - 53.9 ps (``qrd_``)
   * - SLVT share, tile and top
     - 11.0% and 2.8%
     - 15.8% and 2.6%
   * - Run time to the flat clock check
     - 3,860 s (release 1.1's rerun at 1e17522)
     - 4,117 s
   * - GDS, tile and top (first 16 hex digits of SHA-256)
     - 15f477e2d1ad38b0 and bef762960927333f
     - d7fe6279677d3a9d and 512fc2a93d345a2b

The top's setup slack grew because the top is synthesized against the
tile's timing views, which the tile's spares changed, and its repairs then
met the clock with more to spare. The top's hold slack fell by 3.9 ps and
stays above the flow's 5 ps margin.

What failed or went unchecked
-----------------------------

* The flat clock skew, 104.5 ps against 100 ps. Release 1.2 was not made,
  and ``signoff/pending`` lists the item.
* The hand-off views and the ``--release`` runs were not made for this
  layout.
* The tile's SLVT share rose from 11.0% to 15.8%, and its least port
  budget margin fell from 61.9 to 53.9 ps (``qrd_``). Both are within
  their limits.
* The compact outline builds to its final global route with spares
  (``make OUTLINE=compact``: 42 clusters at the top, 10 tracks over at the
  final global route, one repair buffer 95.8 um from a cluster). It is not
  routed.
* The metal-only change stage was tried once at each level on this layout
  (record "Metal-only change trials"). The trials are not released.
* Seven mutants of the tile and two of the top survive within the bars, as
  in release 1.1 (record "Mutant survivors").
* The SRAM macros have typical timing views only and no layout in the kit,
  so every figure that rests on them is an estimate, and DRC and LVS saw
  only their abstracts.
