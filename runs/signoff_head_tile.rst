Tile sign-off, first whole run
==============================

Run T1 took the tile (RTL unchanged since commit 37bf871, flow of commit
562115e) through clock tree, routing, fill and GDS, and ran the whole
sign-off command on it at 8 cores in 20.7 minutes. Every timing, layout
and deck check passes; three checks fail.

.. code-block:: text

   FAIL  gatesim      0 of 22 items passed
         fail synth/test=workload: fails from ones: %Error: npu_ingress.sv:160: Assertion failed in kriens_attn_tb.dut.u_ingress.a_forward
   FAIL  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for head_tile: run once with --record, and commit it
   SIGNOFF FAIL head_tile (not signed off): 25 passed; failed: mutants, gatesim, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, func, SS / TT / FF
     - +28.6 / +251.1 / +296.7 ps
     - 0
   * - Hold slack, func, SS / TT / FF
     - +25.2 / +14.7 / +9.2 ps
     - 0
   * - Clock arrival (mean), skew, slew
     - 186.5 ps, 10.5 ps, 27.1 ps
     - 240 ps budget, 25 ps budget, 60 ps
   * - Router violations, DRC violations
     - 0, 0
     - 0
   * - Static IR drop
     - 0.80% (5.6 mV)
     - 1.0%
   * - Power on the workload
     - 55.1 mW, of which macros 43.1 mW
     - --
   * - Coverage, lines and branches
     - 100%, 99.4%
     - 90%
   * - Mutants caught, all and control
     - 80%, 80%
     - 85%, 70%
   * - Die, core
     - 96.667 x 187.394 um, 94.50 x 185.22 um
     - --
   * - Cells (synthesized, placed logic)
     - 19,668, 23,295
     - 54,000 ceiling

Stages of T1 at the slow and fast corners (setup / hold, ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - SS
     - FF
     - Notes
   * - Placement, ideal clock
     - -5.6 / --
     - --
     - 23,443 cells
   * - Clock tree and repair
     - +25.5 / +16.5
     - +206.0 / +6.1
     - 256 clock buffers, 1,057 hold buffers
   * - Global route
     - +13.0 / +15.8
     - +218.2 / +7.7
     - overflow 0 in the final congestion report, hottest spot 103%
   * - Detailed route and repair on extracted wires
     - +21.8 / +25.5
     - +222.7 / +9.3
     - 0 DRC, 202 hold buffers

Causes and what follows:

* gatesim: from the all-ones start the top's RTL, simulated around the
  tile netlist, checks its internal assertions before the reset has acted.
  The bench is to switch the design's assertions off until both resets
  have acted.
* mutants: six of 30 survived. Each needs a test that shows it at the
  ports: the ranker's exp and reciprocal bits, ``ctl_first``, a clock gate,
  the live-mask walkers, the score ping-pong select and the eighth bit of
  the query count.
* record: a run with ``--record`` on a passing tile writes the first row.
* The tile's tree without the SRAM clock pins, hung on the nearest leaf
  afterwards as the closing notes suggest, left the SRAMs 22 ps late with a
  25 ps spread; the stock tree with SLVT buffers balanced them within 9 ps,
  so that is what the flow builds.
* Rules: the register check (rtl) first failed on 789 registers of three
  split arrays whose names differ between synthesis and the sign-off
  reader; the equivalence proof of the same netlist passes, and the three
  arrays are listed as retimed.

Second and third whole runs
---------------------------

Run T2, at commit 486ee10 with the bench that catches the survivors and
keeps the design's assertions off until reset, ran with ``--record`` and
wrote the first rows of ``runs/signoff.csv``. Every check passed; the only
failures were the two pending rows that no longer had anything under them:

.. code-block:: text

   FAIL  gatesim      22 of 23 items passed, 928 s
         fail pending/*: nothing fails under the pending row head_tile:gatesim: remove the row
   PASS  mutants      2 of 2 items passed, 1236 s
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row head_tile:record: remove the row
   SIGNOFF FAIL head_tile (not signed off): 26 passed; failed: gatesim, record

Run T3 is the same run with those rows removed, at commit c51325f:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 1014 s
   PASS  ir           2 of 2 items passed, 1153 s
   PASS  mutants      2 of 2 items passed, 1240 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS head_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Fourth whole run
----------------

Run T4 signs off the same tile layout once more, at commit 6100de5. The
routed-timing hook had moved to ``tools/``, so the tile was rebuilt; the
DEF, netlist and parasitics came out the same as T3's, but the GDS did not,
since its writer stamps the run's time. The final stage now fixes those
dates, and two builds then gave the same GDS hash. The top's ``levels``
check needs the tile's passing run on the very GDS that the top reads.

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 1316 s
   PASS  drc          3 of 3 items passed, 1336 s
   PASS  mutants      2 of 2 items passed, 1500 s
   PASS  ir           2 of 2 items passed, 1603 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS head_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Run T5: per-group port budgets
------------------------------

At global route of the 1.4:1 top, the top side of several tile port
groups took more than the half period that every port had, since the
top's wires into a tile pin are buffered every few microns. The tile's
constraints now give each group its own budget (600 ps for ``in_``,
``out_`` outputs, ``prob_`` and ``scan_``, 650 ps for ``qrd_``, 500 ps for
``ctl_``, 455 ps for the rest), and the sign-off configuration holds the
SDC to them. A new netlist would have moved the outline, which
``CORE_UTILIZATION`` set at RTL freeze, so the outline is now given by
coordinates. The tile was rebuilt (commit de65a86) and signed off whole
with ``--record``:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 1216 s
   PASS  drc          3 of 3 items passed, 1228 s
   PASS  ir           2 of 2 items passed, 1300 s
   PASS  mutants      2 of 2 items passed, 1350 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS head_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - T4
     - T5
   * - Setup slack, SS; hold slack, FF
     - +28.6 ps; +9.2 ps
     - +24.2 ps; +9.5 ps
   * - Static drop, VDD and VSS
     - 0.80%
     - 0.85% (5.95 mV) and 0.93% (6.54 mV)
   * - Mean clock arrival, SS; skew
     - 186.5 ps; 10.5 ps
     - 158.1 ps; 19.9 ps
   * - Power on the workload
     - 55.06 mW
     - 54.85 mW
   * - Cells synthesized
     - 19,668
     - 19,911
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20

The project's tile clock check on T5 reads 175.1 ps of latest arrival and
30.5 ps of spread (T4: 197.1 ps and 21.3 ps), over its 25 ps budget: the
tile's port registers now come first (144.6 ps at ``in_valid_q``). It is
listed as open. The top balances its hub to T5's mean insertion.

Release run T7
--------------

The release run (``make signoff`` from a clean clone of commit 979e188)
rebuilt the tile to layout T6, whose tree is built to a 10 ps skew limit
and whose output budgets follow the routed top, and signed it off whole
with ``--record``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 152 s
   PASS  clocks       10 of 10 items passed, 501 s
   PASS  drc          3 of 3 items passed, 866 s
   PASS  ir           2 of 2 items passed, 969 s
   PASS  mutants      2 of 2 items passed, 978 s
   SIGNOFF PASS head_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +25.9 ps (SS), hold +8.2 ps (FF), static drop 0.80% and 0.69%,
54.86 mW, mean clock arrival 182.9 ps; the project's tile clock check
reads 23.4 ps of spread and 192.8 ps latest. ``signoff run
signoff/head_tile.toml --release`` on the same build then passed its 29
checks, the record check among them.

Release run T8
--------------

Release 1.1 rebuilt the same tile layout T6 byte for byte from commit
4b2e6bb and signed it off whole with ``--record`` in 1,158 s: SIGNOFF PASS,
28 checks, with the figures of T7 (setup +25.9 ps, hold +8.2 ps, drop
0.80% and 0.69%, 54.86 mW). ``--release`` on the same build passed its 29
checks in 800 s.

Release 1.4 bars (T21)
----------------------

The tile of release 1.4 (layout T13 rebuilt, commit de9f593) with
``--release``, from the release run's clean clone, 836 s on 8 threads. With
``scan_en`` free in shift mode it times 26,277 endpoints, against 21,368
in release 1.3:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 16 s
   PASS  grid         7 of 7 items passed, 25 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    6 of 6 items passed, 33 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  equiv        6 of 6 items passed, 75 s
   PASS  parasitics   3 of 3 items passed, 86 s
   PASS  electrical   13 of 13 items passed, 86 s
   PASS  slack        36 of 36 items passed, 88 s
   PASS  corners      11 of 11 items passed, 94 s
   PASS  lvs          7 of 7 items passed, 117 s
   PASS  crossings    4 of 4 items passed, 185 s
   PASS  routing      5 of 5 items passed, 216 s
   PASS  bench        14 of 14 items passed, 342 s
   PASS  macros       11 of 11 items passed, 376 s
   PASS  coverage     3 of 3 items passed, 429 s
   PASS  exceptions   3 of 3 items passed, 430 s
   PASS  constrained  19 of 19 items passed, 430 s
   PASS  clocks       10 of 10 items passed, 430 s
   PASS  sdc          20 of 20 items passed, 431 s
   PASS  power        3 of 3 items passed, 487 s
   PASS  gatesim      22 of 22 items passed, 497 s
   PASS  drc          3 of 3 items passed, 525 s
   PASS  ir           2 of 2 items passed, 528 s
   PASS  mutants      2 of 2 items passed, 580 s
   PASS  rtl          7 of 7 items passed, 836 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS head_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.5 bars (T23)
----------------------

The tile of release 1.5 (layout T13 rebuilt, commit 02ad03f) with
``--release``, from the release run's clean clone, 985 s on 8 threads. The
tile is unchanged against release 1.4:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 15 s
   PASS  grid         7 of 7 items passed, 24 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    6 of 6 items passed, 35 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  macros       11 of 11 items passed, 70 s
   PASS  parasitics   3 of 3 items passed, 88 s
   PASS  electrical   13 of 13 items passed, 88 s
   PASS  slack        36 of 36 items passed, 90 s
   PASS  corners      11 of 11 items passed, 90 s
   PASS  crossings    4 of 4 items passed, 91 s
   PASS  lvs          7 of 7 items passed, 105 s
   PASS  equiv        6 of 6 items passed, 213 s
   PASS  exceptions   3 of 3 items passed, 342 s
   PASS  clocks       10 of 10 items passed, 342 s
   PASS  constrained  19 of 19 items passed, 342 s
   PASS  sdc          20 of 20 items passed, 343 s
   PASS  routing      5 of 5 items passed, 409 s
   PASS  coverage     3 of 3 items passed, 488 s
   PASS  bench        14 of 14 items passed, 556 s
   PASS  drc          3 of 3 items passed, 596 s
   PASS  gatesim      22 of 22 items passed, 624 s
   PASS  power        3 of 3 items passed, 632 s
   PASS  ir           2 of 2 items passed, 678 s
   PASS  mutants      2 of 2 items passed, 709 s
   PASS  rtl          7 of 7 items passed, 981 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS head_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
