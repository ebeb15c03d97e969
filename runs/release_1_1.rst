Release 1.1
===========

Release 1.1 is commit 4b2e6bb, built and signed off by one ``make
signoff`` from a clean clone of that commit with an empty ``build/``, on
this machine, from 2026-12-22 05:03 to 07:24 UTC (8,508 s). It differs
from release 1.0 in the top's repair settings alone (record "Repair
buffers at the top"). The run rebuilt both levels to GDS, ran the sign-off
command whole on each level with ``--record``, ran the project's own checks
on the final netlists and parasitics that sign-off wrote, and built the
hand-off views. Every step passed, with ``signoff/pending`` empty. The
layouts are T6 (tile, the same final DEF as in release 1.0) and R12 (top,
the same final DEF as run R12); the sign-off runs are T8 and S6.

The recorded figures are in ``runs/signoff.csv`` as the two ``--record``
runs wrote them, committed as 9665cca. The hand-off of the run still took
the tile's budget table from the committed copy, which held release 1.0's
figures. The hand-off now takes the table from its own build's check
(commit fe64031), and ``make handoff`` was run again on the release build
at commit 9665cca, whose manifests name that commit without changes.

Steps
-----

From ``build/signoff/summary.txt`` of the release run:

.. code-block:: text

   step                     result    seconds  command
   build                    PASS          486  make final-head_tile abstract-head_tile final-kriens_attn
   signoff_head_tile        PASS         1158  signoff run signoff/head_tile.toml --record -j 8 --out build/signoff/head_tile
   signoff_kriens_attn      PASS         4956  signoff run signoff/kriens_attn.toml --record -j 8 --out build/signoff/kriens_attn
   flat_timing              PASS          873  make -k flat-timing CHECK_STAGE=final CHECK_THREADS=4
   flat_clock               PASS          216  make -k clock-flat CHECK_STAGE=final CHECK_THREADS=4
   tile_clock               PASS           44  make -k clock-tile CHECK_STAGE=final CHECK_THREADS=4
   tile_budgets             PASS          236  make -k tile-budgets CHECK_STAGE=final CHECK_THREADS=4
   vt_share                 PASS            5  make -k vt-share CHECK_STAGE=final CHECK_THREADS=4
   reset_x                  PASS            3  make -k reset-x CHECK_STAGE=final CHECK_THREADS=4
   scan_shift               PASS          275  make -k scan-shift CHECK_STAGE=final CHECK_THREADS=4
   floorplan_head_tile      PASS            2  make -k check-head_tile CHECK_STAGE=final CHECK_THREADS=4
   floorplan_kriens_attn    PASS            8  make -k check-kriens_attn CHECK_STAGE=final CHECK_THREADS=4
   handoff                  PASS          246  make handoff
   signoff: every step passed or is listed as pending

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS head_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_layer_cycles=88764 bench_bank_latency_cycles=6 synth_cells=19447 die_area_um2=18115
   core_area_um2=17503 cell_area_um2=3615 wire_length_um=1.75e+05 power_mw=54.859 period_ns=0.909
   setup_slack_ns=0.025867 hold_slack_ns=0.008205 timed_endpoints=21284 exceptions=2 excepted_endpoints=0

   SIGNOFF PASS kriens_attn: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: bench_layer_cycles=88764 bench_bank_latency_cycles=6 synth_cells=25179 die_area_um2=2.0061e+05
   core_area_um2=1.9865e+05 cell_area_um2=5920.7 wire_length_um=1.0516e+06 power_mw=295.62 period_ns=0.909
   setup_slack_ns=0.03463 hold_slack_ns=0.011433 timed_endpoints=40797 exceptions=12 excepted_endpoints=1586
   max_delays_ns=10.909

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile (T8)
     - Top (S6)
   * - Setup, SS; hold, FF
     - +25.9 ps; +8.2 ps
     - +34.6 ps (``npu_in_data[222]`` to ``u_ingress.land_data[222]``);
       +11.4 ps
   * - Static drop, VDD and VSS
     - 0.80% (5.63 mV) and 0.69% (4.83 mV)
     - 1.58% (11.0 mV) and 1.48% (10.3 mV), each tile drawing its 54.86 mW
       at its pins; summed with the tile's, 2.38% and 2.17%
   * - Power on the workload, TT
     - 54.86 mW
     - 295.6 mW
   * - Mean clock arrival at the sinks, SS and FF
     - 182.9 ps and 119.3 ps
     - ``clk`` 429.9 ps and 282.7 ps; ``pclk`` 175.8 ps and 108.4 ps
   * - Coverage, lines and branches
     - 100% and 99.4%
     - 99.8% and 99.1%
   * - Mutants caught, all and control
     - 26 of 30 and 17 of 20
     - 29 of 30 (one set aside) and 19 of 20
   * - Cells
     - 19,447 synthesized, 23,002 placed
     - 25,179 synthesized, 38,809 placed; 102,913 logic cells in all
       levels by sign-off's count, 130,817 placed cells in all levels

Project checks
--------------

.. code-block:: text

   flat func  slow setup WNS      0.0 TNS        0.0  hold worst    23.5 TNS      0.0  unannotated 0  PASS
   flat func  fast setup WNS      0.0 TNS        0.0  hold worst     8.2 TNS      0.0  unannotated 0  PASS
   flat shift slow setup WNS      0.0 TNS        0.0  hold worst    23.5 TNS      0.0  unannotated 0  PASS
   flat shift fast setup WNS      0.0 TNS        0.0  hold worst     8.2 TNS      0.0  unannotated 0  PASS

   clock clk  27508 sinks, 33 of them macro pins, OCV 5%
   latest arrival      473.6 ps  limit 595.0  ok   at u_store.g_bank[3].u_bank.read_data[243]$_DFF_P_/CLK
   earliest arrival    388.0 ps               at g_hub[1].forward_row[138]$_DFF_P_/CLK
   skew                 85.5 ps  limit 100.0  ok

   clock clk  4854 sinks, 6 of them macro pins, OCV 0%          (tile alone)
   latest arrival      192.8 ps  limit 240.0  ok   at u_kv.key_q[167]$_DFF_P_/CLK
   skew                 23.4 ps  limit  25.0  ok

   group  dir      ports     budget   top_side    margin  worst_port
   out    output    1060      650.0      474.7     175.3  u_tile3/out_valid
   prob   output     116      680.0      408.0     272.0  u_tile0/prob_exp[5]
   qrd    output      36      670.0      608.1      61.9  u_tile2/qrd_token[1]
   tile budgets PASS                                           (eight other groups pass too)

   slvt head_tile 11.0% limit 35.0% PASS
   slvt kriens_attn 2.8% limit 35.0% PASS
   reset_x_tb: 400 clk and 40 pclk samples, 0 unknown values, 0 undriven scan output samples
   SCAN SHIFT PASS: 17 chains, 49204088 flop states and 30236 scan_out bits compared
   floorplan checks: 0 failed at either level

Hand-off
--------

From the manifests of ``make handoff`` at commit 9665cca on the release
build (first 16 digits of each SHA-256). The tile's files are those of
release 1.0 but for its SPEF and budget table.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``head_tile/head_tile.gds``
     - 31,420,586
     - 15f477e2d1ad38b0
   * - ``head_tile/head_tile_slow.spef``, ``head_tile_fast.spef``
     - 34,349,764 each
     - d5b56e9cbb39e338 (both)
   * - ``head_tile/tile_budgets.csv``
     - 352
     - 050804da7b3f4dff
   * - ``kriens_attn/kriens_attn.gds``
     - 135,409,424
     - bef762960927333f
   * - ``kriens_attn/kriens_attn.lef``
     - 18,666,029
     - 3fdad39062df502c
   * - ``kriens_attn/kriens_attn_slow.lib``, ``kriens_attn_fast.lib``
     - 1,653,430; 1,656,589
     - 1739c1e0057b8532; d69be045fcaef7bb
   * - ``kriens_attn/kriens_attn.v``, ``kriens_attn_sim.v``
     - 31,165,783; 4,692,056
     - bc655b1244137b5e; c3ef5575610d3208
   * - ``kriens_attn/kriens_attn_slow.spef``, ``kriens_attn_fast.spef``
     - 86,946,814 each
     - ad806e506163a67e (both)

The view check found no row beyond its 10 ps tolerance; the largest
difference was 9.8 ps, on the slow-corner hold of ``apb_paddr[5]``.

Release bars
------------

On the same build, ``signoff run signoff/NAME.toml --release -j 14 --out
build/release/NAME`` ran whole at each level, one after the other:

.. code-block:: text

   SIGNOFF PASS head_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults     (800 s)
   SIGNOFF PASS kriens_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults           (3,297 s)

What failed or went unchecked
-----------------------------

* Nothing failed. The view check's largest difference, 9.8 ps, stands
  close to its 10 ps tolerance.
* Seven mutants of the tile and two of the top survive within the bars
  (record "Mutant survivors"); the tile's all-draw score stands just above
  its bar.
* The SRAM macros have typical timing views only and no layout in the kit;
  every figure that rests on them is an estimate, and DRC and LVS saw only
  their abstracts.

Rerun at commit 1e17522
-----------------------

After the outline variable (``OUTLINE``, default ``wide``), the top's bump
pads in their own sign-off file, the tile SDC's new budget comment and the
flat timing script's new summary line, one ``make signoff`` from a clean
clone of commit 1e17522 (runs T9 and S7) rebuilt both levels to the same
GDS as release 1.1 (15f477e2d1ad38b0 tile, bef762960927333f top) in
4,333 s on 8 threads, and every step passed:

.. code-block:: text

   build                    PASS          245
   signoff_head_tile        PASS          520
   signoff_kriens_attn      PASS         2573  ... -D outline=wide --record -j 8 ...
   flat_timing              PASS          403
   flat_clock               PASS          119
   tile_clock               PASS           21
   tile_budgets             PASS          121
   vt_share                 PASS            2
   reset_x                  PASS            1
   scan_shift               PASS          166
   floorplan_head_tile      PASS            1
   floorplan_kriens_attn    PASS            4
   handoff                  PASS          155
   SIGNOFF PASS head_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kriens_attn: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   flat func  slow setup worst    +25.9 TNS        0.0  hold worst   +23.5 TNS      0.0  unannotated 0  PASS
   flat func  fast setup worst   +227.9 TNS        0.0  hold worst    +8.2 TNS      0.0  unannotated 0  PASS

The figures equal release 1.1's: top setup +34.6 ps and hold +11.4 ps,
295.62 mW, flat clock 473.6 ps latest and 85.5 ps skew, ``qrd_`` 608.1
ps against 670. The clone stood outside the folder that holds the locked
limits, so sign-off's lock check had nothing to compare (N/A); ``signoff
lock`` in the working copy passes. ``--release`` was not run again.
