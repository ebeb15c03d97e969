Top placement
=============

Runs P3 to P6 took the top's placed slow-corner WNS from -320.6 ps to
-84.4 ps. Each fix came from the failing paths of the run before.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Worst endpoints
   * - P3
     - first top RTL, tile views of 09:00, ``rst_n`` pin on the north edge
     - -320.6
     - -33,240
     - hub return rows, store write data
   * - P4
     - forward register next to the banks (the spare Q-read stage), one
       store write bus, link registers on the ports, ``rst_n`` pin moved
       beside the NPU ports, ranker operands registered, scan chains
       stitched after global placement
     - -111.4
     - -1,258.5
     - ``u_rank.hit`` (threshold compare built from theta and the digit
       in the same cycle)
   * - P5
     - ranker trial thresholds registered
     - -101.0
     - -1,630.6
     - ``u_rank.product`` (8 x 17 multiply behind a 19-load operand flop,
       -86 ps already in synthesis)
   * - P6
     - ranker multiply split into registered half products
     - -84.4
     - -503.7
     - ``npu_in_ready`` (-67.8), ``g_hub[3].forward_row`` (-64.9)

In P6 the remaining misses are wire alone. The ready flop of the ingress
link was placed at x = 353 um, 350 um from its port on the west edge, and
the forward rows of tile 3 spread from x = 27 to 374 um, pulled west by the
NPU data registers:

.. code-block:: text

   npu_in_ready (output)                     427.00  494.79  -67.79 (VIOLATED)
   g_hub[3].forward_row[29]$_DFF_P_/D        845.86  910.76  -64.91 (VIOLATED)

Two register-region trials followed, with an odb script that put register
groups into regions before the timing-driven global placement:

.. list-table::
   :header-rows: 1

   * - Run
     - Regions
     - WNS (ps)
     - TNS (ps)
     - Result
   * - P7
     - bank registers beside their macros, forward rows and the write bus
       over the store, return rows above their tiles, link registers at the
       west edge
     - --
     - --
     - global placement stopped with GPL-0301: a region is closed to every
       other cell, so the rest had 773 um2 of rows for 2,761 um2 of cells
   * - P8
     - link registers and the ingress beat counts in an 8 um strip at the
       west edge
     - -186.0
     - -3,388
     - the port paths met (``npu_in_ready`` +276 ps), but the forward rows
       of all four tiles lost 60 to 120 ps, the placer having less room
       along the west of the hub

P8 is worse than P6, so the regions were taken out again and the top stays
at the P6 configuration, -84.4 ps. The topfix runs showed the same RTL
moving by 50 to 150 ps between placements, so these are wire-placement
effects rather than logic depth. They are left open for the clock-tree and
repair stages, where the buffering of single long wires is done, and for a
floorplan that gives the forward rows a fixed place next to the store
without closing the rest of the hub.

A first clock tree
------------------

Run C1 took the P6 placement through the tree builder's own tree (SLVT
buffers, ``-max_skew 20``) and timing repair with the constraints read
again, as the tile's flow does. It is a trial, not part of the flow:

.. code-block:: text

   [INFO CTS-0901]  Latency 199.6 - 400.4 ps, skew 200.8 ps, largest slew at a register 37.4 ps
   network latency u_tile3/clk                                 133.5
   network latency g_hub[2].forward_row[96]$_DFF_P_/CLK        425.2
   corner slow setup_slack -308.3 setup_tns -183830.2 hold_slack 13.2
   [INFO LPN-0116] The worst path runs from scan_en to u_sync_apb_reset.stage2$_DFF_P_/SE

Two causes follow. The tree builder balanced the tile clock pins against
the top's registers without the tiles' own insertion (about 186 ps), so
the top's registers came 240 to 290 ps after the tiles' pins instead of
level with the tiles' sinks; the planned trunk from the NE corner has to
place the tile pins that much earlier. And the flow's merged mode, which
leaves ``scan_en`` free so that hold repair sees the shift paths, also
times the ``scan_en`` tree at the functional period, where it cannot meet;
that mode needs the shift paths' setup taken at the shift period before
repair can work on the rest.
