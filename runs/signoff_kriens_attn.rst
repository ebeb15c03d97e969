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
