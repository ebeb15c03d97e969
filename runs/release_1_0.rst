Release 1.0
===========

Release 1.0 is commit 979e188, built and signed off by one ``make
signoff`` from a clean clone of that commit with an empty ``build/``, on
this machine, from 2026-12-22 00:18:51 to 02:32:23 UTC (8,012 s). The run
rebuilt both levels to GDS (the tile first, then the top with the tile's
views), ran the sign-off command whole on each level with ``--record``,
ran the project's own checks on the final netlists and parasitics that
sign-off wrote, and built the hand-off views. It stopped on nothing: every
step passed or, for one own check, failed under its row in
``signoff/pending``. The layouts are those of runs T6 (tile) and R10 (top),
whose final DEF files the release rebuilt byte for byte; the sign-off runs
of the release are named T7 (tile) and S5 (top) in the run table.

The recorded figures are in ``runs/signoff.csv`` as the release's two
``--record`` runs wrote them. Since those runs write that file into the
working copy, the hand-off manifests name the commit as
``979e188...-dirty``; the only change in the clone was that file.

Steps
-----

From ``build/signoff/summary.txt`` of the release run:

.. code-block:: text

   step                     result    seconds  command
   build                    PASS          553  make final-head_tile abstract-head_tile final-kriens_attn
   signoff_head_tile        PASS          983  signoff run signoff/head_tile.toml --record -j 8 --out build/signoff/head_tile
   signoff_kriens_attn      PASS         4794  signoff run signoff/kriens_attn.toml --record -j 8 --out build/signoff/kriens_attn
   flat_timing              PASS          721  make -k flat-timing CHECK_STAGE=final CHECK_THREADS=4
   flat_clock               PASS          159  make -k clock-flat CHECK_STAGE=final CHECK_THREADS=4
   tile_clock               PASS           39  make -k clock-tile CHECK_STAGE=final CHECK_THREADS=4
   tile_budgets             OPEN          208  make -k tile-budgets CHECK_STAGE=final CHECK_THREADS=4
   vt_share                 PASS            5  make -k vt-share CHECK_STAGE=final CHECK_THREADS=4
   reset_x                  PASS            2  make -k reset-x CHECK_STAGE=final CHECK_THREADS=4
   scan_shift               PASS          291  make -k scan-shift CHECK_STAGE=final CHECK_THREADS=4
   floorplan_head_tile      PASS            2  make -k check-head_tile CHECK_STAGE=final CHECK_THREADS=4
   floorplan_kriens_attn    PASS            8  make -k check-kriens_attn CHECK_STAGE=final CHECK_THREADS=4
   handoff                  PASS          249  make handoff
   signoff: every step passed or is listed as pending

Sign-off
--------

Tile (T7):

.. code-block:: text

   SIGNOFF PASS head_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_layer_cycles=88764 bench_bank_latency_cycles=6 synth_cells=19447 die_area_um2=18115
   core_area_um2=17503 cell_area_um2=3615 wire_length_um=1.75e+05 power_mw=54.859 period_ns=0.909
   setup_slack_ns=0.025867 hold_slack_ns=0.008205 timed_endpoints=21284 exceptions=2 excepted_endpoints=0

Top (S5):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 668 s
   PASS  ir           2 of 2 items passed, 1992 s
   PASS  routing      5 of 5 items passed, 2623 s
   PASS  drc          3 of 3 items passed, 4783 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS kriens_attn: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: bench_layer_cycles=88764 bench_bank_latency_cycles=6 synth_cells=25179 die_area_um2=2.0061e+05
   core_area_um2=1.9865e+05 cell_area_um2=7947.1 wire_length_um=1.1287e+06 power_mw=296.16 period_ns=0.909
   setup_slack_ns=0.020453 hold_slack_ns=0.008385 timed_endpoints=40797 exceptions=12 excepted_endpoints=1586
   max_delays_ns=10.909

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile (T7)
     - Top (S5)
   * - Setup, SS; hold, FF
     - +25.9 ps; +8.2 ps
     - +20.5 ps (tile 3's ``out_token[2]`` to ``capture_token[26]``);
       +8.4 ps
   * - Static drop, VDD and VSS
     - 0.80% (5.63 mV) and 0.69% (4.83 mV)
     - 1.58% (11.0 mV) and 1.48% (10.3 mV), each tile drawing its 54.86 mW
       at its pins; summed with the tile's, 2.38% and 2.17%
   * - Power on the workload, TT
     - 54.86 mW
     - 296.2 mW
   * - Mean clock arrival at the sinks, SS and FF
     - 182.9 ps and 119.3 ps
     - ``clk`` 433.7 ps and 284.6 ps; ``pclk`` 169.2 ps and 106.7 ps
   * - Coverage, lines and branches
     - 100% and 99.4%
     - 99.8% and 99.1%
   * - Mutants caught, all and control
     - 26 of 30 and 17 of 20
     - 29 of 30 (one set aside) and 19 of 20
   * - Cells
     - 19,447 synthesized, 23,002 placed
     - 25,179 synthesized, 62,096 placed; 102,913 logic cells in all
       levels by sign-off's count, 154,104 placed cells in all levels

Project checks
--------------

.. code-block:: text

   flat func  slow setup WNS      0.0 TNS        0.0  hold worst    23.5 TNS      0.0  unannotated 0  PASS
   flat func  fast setup WNS      0.0 TNS        0.0  hold worst     8.2 TNS      0.0  unannotated 0  PASS
   flat shift slow setup WNS      0.0 TNS        0.0  hold worst    23.5 TNS      0.0  unannotated 0  PASS
   flat shift fast setup WNS      0.0 TNS        0.0  hold worst     8.2 TNS      0.0  unannotated 0  PASS

   clock clk  27508 sinks, 33 of them macro pins, OCV 5%
   latest arrival      481.8 ps  limit 595.0  ok   at g_hub[1].capture_row[103]$_DFF_P_/CLK
   earliest arrival    386.8 ps               at u_rank.theta[27]$_DFFE_PP_/CLK
   skew                 95.1 ps  limit 100.0  ok

   clock clk  4854 sinks, 6 of them macro pins, OCV 0%          (tile alone)
   latest arrival      192.8 ps  limit 240.0  ok   at u_kv.key_q[167]$_DFF_P_/CLK
   earliest arrival    169.5 ps               at u_softmax.out_data[251]$_DFF_P_/CLK
   skew                 23.4 ps  limit  25.0  ok

   group  dir      ports     budget   top_side    margin  worst_port
   out    output    1060      650.0      726.7     -76.7  u_tile3/out_token[2]
   prob   output     116      680.0      711.7     -31.7  u_tile0/prob_token[2]
   qrd    output      36      670.0      653.6      16.4  u_tile1/qrd_token[0]
   tile budgets FAIL                                           (nine other groups pass)

   slvt head_tile 11.0% limit 35.0% PASS
   slvt kriens_attn 6.9% limit 35.0% PASS
   reset_x_tb: 400 clk and 40 pclk samples, 0 unknown values, 0 undriven scan output samples
   SCAN SHIFT PASS: 17 chains, 49204088 flop states and 30236 scan_out bits compared
   floorplan checks: 0 failed at either level

Hand-off
--------

``make handoff`` wrote both folders; each manifest gives every file's size
and SHA-256 (first 16 digits below).

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``head_tile/head_tile.gds``
     - 31,420,586
     - 15f477e2d1ad38b0
   * - ``head_tile/head_tile.lef``
     - 103,708
     - 31a9e7c1aff22d6a
   * - ``head_tile/head_tile_slow.lib``, ``head_tile_fast.lib``
     - 1,764,239; 1,809,902
     - 13591928fe0d9dee; c3fb845094b4738e
   * - ``head_tile/head_tile.v``, ``head_tile_sim.v``
     - 6,057,607; 2,755,740
     - 8ceef03a6837c6f1; 297fd0e109a37f2e
   * - ``head_tile/head_tile_slow.spef``, ``head_tile_fast.spef``
     - 34,349,764 each
     - 5c65b9db17ef5ee0 (both)
   * - ``head_tile/head_tile_func.sdc``, ``head_tile_shift.sdc``
     - 4,632; 4,633
     - ae943156e5f2a47c; 09e4d29701a280ba
   * - ``head_tile/pin_order.csv``, ``tile_budgets.csv``
     - 31,592; 345
     - 3b4924689f87c150; 3cd4eea21853dffd
   * - ``kriens_attn/kriens_attn.gds``
     - 155,479,384
     - 0407d5d43fa7a440
   * - ``kriens_attn/kriens_attn.lef``
     - 18,666,029
     - 3fdad39062df502c
   * - ``kriens_attn/kriens_attn_slow.lib``, ``kriens_attn_fast.lib``
     - 1,709,948; 1,708,231
     - 7da14fda65c930c0; fc40649437d4d0cb
   * - ``kriens_attn/kriens_attn.v``, ``kriens_attn_sim.v``
     - 34,968,244; 6,671,896
     - 198e343b07e739ab; 5be8b9a7ab120dc5
   * - ``kriens_attn/kriens_attn_slow.spef``, ``kriens_attn_fast.spef``
     - 115,988,599 each
     - 05a751b07641e51d (both)
   * - ``kriens_attn/kriens_attn_func.sdc``, ``kriens_attn_shift.sdc``
     - 6,396; 6,397
     - aafab12e0027d0df; c0c1dfbd3694584d
   * - ``kriens_attn/pin_order.csv``, ``view_check.txt``
     - 32,368; 4,308
     - dbc4befa2772fc05; f0a02b56b8305600

The slow and fast SPEF of each level are the same file, since the kit has
one set of extraction rules for both corners, as sign-off's own note says.
The GDS check found each tile's 8,822,347 shapes in the top's GDS the same
as in the tile's own, and the SRAM macros' cells empty, since the kit has
no layout for them. The view check compared the top's Liberty with the
routed top at every port group, setup and hold at SS and FF, and found no
row beyond its 10 ps tolerance. The pin order files are copied unchanged
into ``doc/`` with a note that says how they were made.

Release bars
------------

On the same build, ``signoff run signoff/NAME.toml --release -j 14 --out
build/release/NAME`` ran whole at each level, one after the other, from
02:34 to 04:00 UTC:

.. code-block:: text

   SIGNOFF PASS head_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults     (770 s)
   SIGNOFF PASS kriens_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults           (3,712 s)

Each run's record check compared its figures with the ones that the
release's ``--record`` runs wrote (16 and 17 items passed). No fault is
listed for the release bars.

What failed or went unchecked
-----------------------------

* ``tile_budgets``: ``out_`` and ``prob_`` outputs take 726.7 and 711.7 ps
  on the top side against budgets of 650 and 680 ps; listed in
  ``signoff/pending`` with the cause. The flat timing meets setup on these
  paths.
* The flat clock check passed (95.1 ps), so its row, which the release
  commit still carried from run R9, is removed after the release.
* Global routing of the top started detailed routing with 15 tracks of
  overflow (R10), against the rule of starting with none; detailed routing
  ended with no violation.
* The SRAM macros have typical timing views only and no layout in the kit;
  every figure that rests on them is an estimate, and DRC and LVS saw only
  their abstracts.
