First placement of both levels
==============================

Runs P1 and P2, at commit c1c81a5, took both levels from RTL through
synthesis, floorplan, power grid, scan flop swap and placement.

Size and lanes
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized cells
     - Registers
     - SLVT
   * - head_tile (16 lanes)
     - 27,000
     - 19,668
     - 4,848
     - 14.8%
   * - kriens_attn (without tiles)
     - 18,000
     - 25,091
     - 7,400
     - 4.8%

With 16 lanes a 208-token layer took 87,023 cycles in the tile's own
harness and 88,735 in the top-level bench. With 8 lanes the same layer took
173,973 cycles in the tile harness, so 8 lanes cannot meet the 90,000-cycle
limit and ``LANES`` stays at 16. The tile is 27% under its estimate and
the top 39% over it; nothing was added or taken out to move either count.
Most of the top's excess is the hub's 256-bit row registers (about 2,300
flops for capture, forward and return rows) and the four banks' read
paths.

Tile
----

Placed WNS 0, with +12.6 ps on the worst path (the normalizer's rounding
adder). The 53% starting utilization of cells and macros over the core
gives a die of 96.667 x 187.394 um and a core of 94.50 x 185.22 um
(18,115 um2 of die), smaller than the 100 x 196 um of the first estimate
because the tile has fewer cells than estimated.

Top
---

Placed WNS -182.3 ps, TNS -24,733 ps, 339 failing endpoints of two kinds:

.. code-block:: text

   g_hub[3].in_row[39]$_DFF_P_/D   843.75 1026.02 -182.27 (VIOLATED)
   g_hub[2].in_row[97]$_DFF_P_/D   853.10 1030.15 -177.05 (VIOLATED)

The return register next to each tile took the bank's read register
through a 256-bit bank select across about 200 um, and write data ran from
the capture registers next to the tiles through each bank's five-way mux
to the macro pins, up to 300 um. Both are structural, so both were fixed in
the RTL (see the record of the top's placement).
