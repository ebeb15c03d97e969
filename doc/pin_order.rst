Pin order
=========

``pin_order_head_tile.csv`` and ``pin_order_kriens_attn.csv`` list each
level's signal ports in order along each edge, with direction, layer and
the pin's centre in microns from the level's lower-left corner. They are
generated files: ``scripts/pin_order.py`` wrote them into the hand-off
folder from the final layouts of the release run of version 1.0 (``make
signoff`` from a clean clone of commit 979e188; tile layout T6, top layout
R10). The release run of version 1.1 (commit 4b2e6bb; layouts T6 and
R12) wrote both files again byte for byte. The files here are unedited
copies from the release run of version 1.2 (commit 7a7353a; layouts T13
and R15). The tile's file is unchanged since version 1.0. The top's
ports stand on the same edges and layers as in version 1.1, but the pin
placer put 99 of the north edge's 119 and 263 of the west edge's 527 in
other places along their edge: the APB group now spans 2.0 to 265.0 um
(version 1.1: 2.0 to 254.0), ``pclk`` stands at 257.4 um (230.3) and
``presetn`` at 257.3 um (237.2); the scan ports and ``clk`` kept their
span. ``make handoff`` writes them again from any later final layout.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Ports
     - Layer
   * - ``head_tile``
     - North
     - 653
     - M5 (order from west to east)
   * - ``kriens_attn``
     - West
     - 527
     - M4 (order from south to north)
   * - ``kriens_attn``
     - North
     - 119
     - M5 (order from west to east)

Supply pins are not listed: the tile's VDD and VSS pins are its M7 straps,
and the top takes its supply from the SoC's bumps on M9 (integration
notes, section "Supply and IR drop").
