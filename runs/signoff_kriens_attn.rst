Top sign-off
============

Run S3 is the top's whole sign-off run on layout R6, with the configuration
of commit bfd9892 and the tile signed off in run T4 on the same GDS. It ran
at 8 cores in 103 minutes; the DRC deck, on 327 of the die's 1,634 windows,
ended last. Every check passed but two, both listed in
``signoff/pending``: the static drop, and the record, which has no rows for
the top until a run writes them with ``--record``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 87 s
   PASS  design       14 of 14 items passed, 93 s
   PASS  structure    7 of 7 items passed, 103 s
   PASS  placement    4 of 4 items passed, 148 s
   PASS  crossings    8 of 8 items passed, 296 s
   PASS  equiv        6 of 6 items passed, 320 s
   PASS  parasitics   3 of 3 items passed, 760 s
   PASS  electrical   13 of 13 items passed, 761 s
   PASS  bench        15 of 15 items passed, 766 s
   PASS  corners      11 of 11 items passed, 771 s
   PASS  slack        36 of 36 items passed, 778 s
   PASS  coverage     3 of 3 items passed, 889 s
   PASS  grid         7 of 7 items passed, 1012 s
   PASS  gatesim      22 of 22 items passed, 1262 s
   PASS  macros       15 of 15 items passed, 1270 s
   PASS  rtl          7 of 7 items passed, 1299 s
   PASS  power        4 of 4 items passed, 1501 s
   PASS  exceptions   3 of 3 items passed, 1704 s
   PASS  constrained  19 of 19 items passed, 1706 s
   PASS  clocks       16 of 16 items passed, 1706 s
   PASS  sdc          21 of 21 items passed, 1708 s
   PASS  lvs          7 of 7 items passed, 1868 s
   PASS  routing      5 of 5 items passed, 2083 s
   FAIL  ir           0 of 2 items passed, 2687 s
   PASS  mutants      2 of 2 items passed, 3145 s
   PASS  drc          3 of 3 items passed, 6151 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL kriens_attn (not signed off): 28 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, faults
   fail drop/VDD: 2.19 % (at most 2), 15.3 mV at u_tile1 (159.208, 94.77)
   fail drop/VSS: 2.1354 % (at most 2), 14.9 mV at u_rank.u_ram.u_macro (330.207, 346.704)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, func, SS / TT / FF
     - +43.5 / +201.8 / +260.5 ps
     - 0
   * - Hold slack, func, SS / TT / FF
     - +34.8 / +22.6 / +13.5 ps
     - 0
   * - Setup and hold slack, shift, SS
     - +4,643.4 ps, +34.8 ps
     - 0
   * - Mean clock arrival of clk and pclk, SS; clock skew; clock slew
     - 408.2 ps and 156.0 ps; 106.5 ps; 27.4 ps
     - --
   * - Router violations, DRC violations
     - 0, 0
     - 0
   * - Static IR drop
     - 2.19% (15.3 mV)
     - 2.0%
   * - Power on the workload
     - 296.0 mW, of which macros and tiles 290.1 mW
     - --
   * - Coverage, lines and branches
     - 99.8%, 99.1%
     - 90%
   * - Mutants caught, all and control
     - 93.3%, 95.0%
     - 85%, 70%
   * - Die
     - 426.668 x 371.016 um (158,301 um2)
     - --
   * - Cells (synthesized, placed logic)
     - 24,643, 37,632 (103,261 with the tiles)
     - 36,000 ceiling

The sign-off command times the top with the tile's views, and its clock
skew of 106.5 ps counts only the top's own registers; its clocks check
passes. The project's flat clock check, over every flop and macro clock
pin of both levels with 5% OCV, reads 87.8 ps of skew and 453.5 ps of
latest arrival.

With the bump pads fed over their length, as the configuration now gives,
``signoff run --only ir`` on the same layout read 1.95% on VDD (passing)
and 2.07% on VSS, at the ranking macro:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1873 s
         fail drop/VSS: 2.0719 % (at most 2), 14.5 mV at u_rank.u_ram.u_macro (330.207, 346.704)

Whole run S4 on the 1.4:1 top
-----------------------------

Run S4 signed off layout R7 (commit 3292730) whole with ``--record``, with
tile T5's views and GDS, at commit cd9421e's configuration:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 588 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[16]
   PASS  slack        36 of 36 items passed, 595 s
   PASS  ir           2 of 2 items passed, 2459 s
   PASS  routing      5 of 5 items passed, 3052 s
   PASS  drc          3 of 3 items passed, 5923 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL kriens_attn (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - S3 (1.15:1, R6)
     - S4 (1.4:1, R7)
   * - Setup slack, SS; hold slack, FF
     - +43.5 ps; +13.5 ps
     - +65.7 ps; +6.0 ps
   * - Static drop, VDD and VSS
     - 2.19% and 2.14%
     - 1.58% (11.0 mV) and 1.48% (10.3 mV), both at store macros
   * - Power on the workload, with the four tiles at 54.85 mW each
     - 296.0 mW
     - 296.0 mW
   * - Mean clock arrival of clk and pclk, SS; clock slew
     - 408.2 ps and 156.0 ps; 27.4 ps
     - 449.5 ps and 176.1 ps; 34.1 ps
   * - Router violations, DRC violations
     - 0, 0
     - 0, 0
   * - Coverage, lines and branches
     - 99.8%, 99.1%
     - 99.8%, 99.1%
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 29 of 30 (one set aside), 19 of 20
   * - Die
     - 426.668 x 371.016 um
     - 529.956 x 378.540 um (200,610 um2)
   * - Cells of all levels (sign-off's count), synthesized top
     - --
     - 104,714; 25,124

The only failure is the scan input that timing repair left unbuffered; the
flow now keeps those buffers, and R8 passed the electrical check with them
(``runs/top_floorplan.rst``). The drop analysis took each tile's 54.85 mW
at its M7 pins, so the 296.0 mW total includes all four tiles (219.4 mW),
and the worst points moved from the ranking macro, which now has its own
straps, to the store macros. Summed with the tile's own drop (T5: 0.85% and
0.93%) each rail stays under 3%: 2.43% on VDD and 2.41% on VSS.

The project's checks on S4 and T5 (``make checks CHECK_STAGE=final``):

.. code-block:: text

   flat func  slow setup WNS      0.0 TNS        0.0  hold worst    21.8 TNS      0.0  unannotated 0  PASS
   flat func  fast setup WNS      0.0 TNS        0.0  hold worst     4.2 TNS      0.0  unannotated 0  PASS
   flat shift slow setup WNS      0.0 TNS        0.0  hold worst    21.8 TNS      0.0  unannotated 0  PASS
   flat shift fast setup WNS      0.0 TNS        0.0  hold worst     4.2 TNS      0.0  unannotated 0  PASS
   clock gates 104, enable setup worst 145.7, hold worst 132.1
   latest arrival      504.4 ps  limit 595.0  ok   at g_hub[1].forward_row[84]$_DFF_P_/CLK
   earliest arrival    394.4 ps               at u_tile3/in_valid_q$_DFF_P_/CLK
   skew                110.0 ps  limit 100.0  FAIL
   timer's skew        236.2 ps  for information, with 27.0 uncertainty, from u_egress.held$_DFFE_PP_/CLK to u_egress.u_gate_out.u_icg/CLK
   slvt head_tile 10.4% limit 35.0% PASS
   slvt kriens_attn 6.6% limit 35.0% PASS
   reset_x_tb: PASS
   SCAN SHIFT PASS: 17 chains, 49204088 flop states and 30236 scan_out bits compared
   tile budgets FAIL

The flat timing's clock-gate check failed, as it should, on a copy of the
constraints that derates the clock gates' setup checks thirtyfold (enable
setup -2,060.9 ps).

Release run S5
--------------

The release run signed off layout R10, built from commit 979e188 with the
hub balanced again on the first global route and the tile T6 beneath it,
whole with ``--record``: SIGNOFF PASS, 29 checks (the excerpt and figures
are in the record "Release 1.0"). Setup +20.5 ps (SS) on tile 3's
``out_token[2]`` to ``capture_token[26]``, hold +8.4 ps (FF), static drop
1.58% and 1.48% with all four tiles at 54.86 mW, DRC clean in 4,783 s of
the run's 4,794. The electrical check that S4 failed passes: all 17 scan
input buffers stand.

Release run S6
--------------

Release 1.1 signed off layout R12, built from commit 4b2e6bb with the
repairs' crosstalk cure turned off and the tile T6 beneath it, whole with
``--record``: SIGNOFF PASS, 29 checks, in 4,956 s (the excerpt and figures
are in the record "Release 1.1"). Setup +34.6 ps (SS) on ``npu_in_data[222]``
to ``u_ingress.land_data[222]``, hold +11.4 ps (FF), static drop 1.58% and
1.48% with all four tiles at 54.86 mW, 38,809 placed cells against
62,096 in S5.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1752 s
   PASS  mutants      2 of 2 items passed, 1935 s
   PASS  routing      5 of 5 items passed, 2280 s
   SIGNOFF PASS kriens_attn: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Release 1.3 bars (S16)
----------------------

The top of release 1.3 (layout R17, commit 8732332) with ``--release``, from
the release run's clean clone, 2,056 s on 8 threads:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  placement    4 of 4 items passed, 46 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  grid         7 of 7 items passed, 113 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  bench        15 of 15 items passed, 208 s
   PASS  parasitics   3 of 3 items passed, 230 s
   PASS  crossings    8 of 8 items passed, 231 s
   PASS  electrical   13 of 13 items passed, 231 s
   PASS  slack        36 of 36 items passed, 232 s
   PASS  corners      11 of 11 items passed, 232 s
   PASS  coverage     3 of 3 items passed, 245 s
   PASS  rtl          7 of 7 items passed, 326 s
   PASS  macros       15 of 15 items passed, 358 s
   PASS  constrained  19 of 19 items passed, 426 s
   PASS  clocks       16 of 16 items passed, 426 s
   PASS  exceptions   3 of 3 items passed, 426 s
   PASS  sdc          21 of 21 items passed, 427 s
   PASS  power        4 of 4 items passed, 452 s
   PASS  lvs          7 of 7 items passed, 499 s
   PASS  gatesim      22 of 22 items passed, 543 s
   PASS  ir           2 of 2 items passed, 755 s
   PASS  routing      5 of 5 items passed, 971 s
   PASS  mutants      2 of 2 items passed, 1294 s
   PASS  drc          3 of 3 items passed, 2051 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kriens_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.4 bars (S19)
----------------------

The top of release 1.4 (layout R18, commit de9f593) with ``--release``,
from the release run's clean clone, 2,487 s on 8 threads, beside the release
run's last checks and hand-off. The bench has twelve runs, and the shift
mode times ``scan_en``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  placement    4 of 4 items passed, 61 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  grid         7 of 7 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 275 s
   PASS  crossings    10 of 10 items passed, 303 s
   PASS  electrical   13 of 13 items passed, 335 s
   PASS  parasitics   3 of 3 items passed, 337 s
   PASS  slack        36 of 36 items passed, 339 s
   PASS  corners      11 of 11 items passed, 339 s
   PASS  coverage     3 of 3 items passed, 411 s
   PASS  bench        16 of 16 items passed, 474 s
   PASS  macros       15 of 15 items passed, 498 s
   PASS  gatesim      24 of 24 items passed, 509 s
   PASS  rtl          7 of 7 items passed, 534 s
   PASS  power        4 of 4 items passed, 570 s
   PASS  clocks       16 of 16 items passed, 670 s
   PASS  exceptions   3 of 3 items passed, 670 s
   PASS  constrained  19 of 19 items passed, 670 s
   PASS  sdc          21 of 21 items passed, 670 s
   PASS  lvs          7 of 7 items passed, 676 s
   PASS  ir           2 of 2 items passed, 1017 s
   PASS  routing      5 of 5 items passed, 1121 s
   PASS  mutants      2 of 2 items passed, 1471 s
   PASS  drc          3 of 3 items passed, 2487 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kriens_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.5 bars (S21)
----------------------

The top of release 1.5 (layout R19, commit 02ad03f) with ``--release``,
from the release run's clean clone, 2,664 s on 8 threads, after the release
run had ended. ``pclk``'s clock gates take their clock from the root of its
tree:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  placement    4 of 4 items passed, 76 s
   PASS  design       14 of 14 items passed, 89 s
   PASS  grid         7 of 7 items passed, 165 s
   PASS  parasitics   3 of 3 items passed, 315 s
   PASS  equiv        6 of 6 items passed, 326 s
   PASS  electrical   13 of 13 items passed, 327 s
   PASS  slack        36 of 36 items passed, 329 s
   PASS  crossings    10 of 10 items passed, 332 s
   PASS  corners      11 of 11 items passed, 333 s
   PASS  coverage     3 of 3 items passed, 349 s
   PASS  bench        16 of 16 items passed, 419 s
   PASS  rtl          7 of 7 items passed, 447 s
   PASS  macros       15 of 15 items passed, 464 s
   PASS  power        4 of 4 items passed, 553 s
   PASS  clocks       16 of 16 items passed, 645 s
   PASS  exceptions   3 of 3 items passed, 645 s
   PASS  constrained  19 of 19 items passed, 645 s
   PASS  sdc          21 of 21 items passed, 646 s
   PASS  lvs          7 of 7 items passed, 727 s
   PASS  gatesim      24 of 24 items passed, 974 s
   PASS  routing      5 of 5 items passed, 1098 s
   PASS  ir           2 of 2 items passed, 1226 s
   PASS  mutants      2 of 2 items passed, 1484 s
   PASS  drc          3 of 3 items passed, 2664 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kriens_attn: 30 passed; not applicable: frozen, antenna, rebuilt, faults
