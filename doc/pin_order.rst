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
copies from the release run of version 1.4 (commit de9f593; layouts T13
and R18), and the release run of version 1.5 (commit 02ad03f; layouts
T13 and R19) wrote both again byte for byte. The tile's file is unchanged
since version 1.0. The top's groups
keep their edges and layers: ``npu_in_*`` and ``rst_n`` on the west edge
at y 165.6 to 190.4 um, ``npu_out_*`` on the west edge at y 214.9 to
263.3 um, the APB group on the north edge at x 2.0 to 59.1 um, west of the
store, the scan ports east of the middle and ``clk`` 2 um from the
north-east corner. Against version 1.3 (layout R17) the ``npu_out_*`` span
began at y 221.6 um, and the order inside the groups differs, since each
pin follows the placement of the logic behind it (540 of 646 pins moved,
by at most 42.3 um). ``make handoff`` writes them again from any later final layout.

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
