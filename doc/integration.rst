Integration notes
=================

``kriens_attn`` is a hard block in ASAP7 of 487.620 x 348.300 um,
clocked on ``clk`` at 1.1 GHz (909 ps) with an APB side on ``pclk`` at 10 ns. It holds four copies of the hard tile
``head_tile`` and 33 SRAM macros, 24 of 256 words by 128 bits and 9 of
256 words by 32 bits. It takes one supply, VDD and VSS, from bump pads on
M9. The ports, the registers and the link protocols are given in the
interface note, and the function, the budgets and the floorplan in the
specification.

Hand-off views
--------------

Each level's views are written into its hand-off folder from the finished
layout and its sign-off run.

.. list-table::
   :header-rows: 1

   * - File
     - Content and origin
   * - ``LEVEL.gds``, ``gds_check.txt``
     - Layout from the final stage, with fixed dates so that a rebuild gives
       the same file, and a check of its tile and macro placements against
       the netlists. The top's GDS holds the tile's handed-off GDS.
   * - ``LEVEL.lef``
     - Abstract with every occupied layer blocked whole, written in the
       slow-corner session of the timing view
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``
     - Timing model of the func mode, one session a corner, from the
       constraints without the input driving cell
   * - ``LEVEL.v``, ``LEVEL_sim.v``
     - Netlist with supply connections, and netlist for simulation
       without taps, fill and decap, both from the final database
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - Sign-off's parasitics of each corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - The level's constraints, with the mode set in the first line and
       each clock's reference pin written out, so that they read in any
       timer
   * - ``reference_pins.tsv``, ``sdc_check.txt``
     - The reference pin of each clock and mode, with the mean arrival
       and the pin's own at both corners, and the check of the copies
       against the project's constraints
   * - ``pin_order.csv``
     - Every signal pin in order along each edge, with its layer and place
   * - ``signoff_inputs.txt``
     - Check that the sign-off run read exactly the handed-off files
   * - ``tile_budgets.csv``
     - Tile only. Port budgets with the top-side delay and the margin
   * - ``view_check.txt``
     - The timing views against the routed level with sign-off's
       parasitics, port group by port group at both corners, within 10 ps
   * - ``manifest.tsv``
     - Size, SHA-256 and commit of every file above

The top's Liberty views are timed with sign-off's parasitics of their
corner. Their arcs hold the block's own clock tree and no source latency,
so the SoC adds only its own arrival at the clock pins. The tile's views
are the ones that the top was built and timed with, written from the
routed tile with the flow's own extraction, the inputs of a gate that one
signal drives timed one by one, as sign-off times them. The corners are slow (SS,
0.63 V, 100 C) and fast (FF).

The view check (``view_check.txt``, ``scripts/compare_views.py``) compares
the top's Liberty views with the routed top, timed with sign-off's
parasitics, for every port group at both corners, with a tolerance of
10 ps. The session that writes the views times the inputs of a gate that
one signal drives one by one, as sign-off does (``tools/view_settings.tcl``);
with the router's default, the slow view's APB address setup stood 10.5 ps
above the routed top's and the check failed (``runs/release_1_2.rst``). In
release 1.5's release run (S20) the largest difference was 1.2 ps (slow,
``npu_out_`` late arrival). The check was seen failing on a view with one
arc moved by 40 ps, and on a 10.5 ps offset. Each figure below is the
group's worst figure in the view and in the routed top, in ps (for
outputs, the latest and earliest arrival from the clock edge):

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - Slow, view / routed
     - Fast, view / routed
   * - ``apb_`` (``pclk``)
     - setup
     - 993.5 / 993.5
     - 454.4 / 454.1
   * - ``apb_`` (``pclk``)
     - hold
     - 125.1 / 125.0
     - 93.6 / 93.6
   * - ``npu_in_``
     - setup
     - -156.5 / -156.5
     - -153.4 / -153.4
   * - ``npu_in_``
     - hold
     - 336.0 / 335.9
     - 243.2 / 243.3
   * - ``npu_out_`` outputs
     - late arrival
     - 732.5 / 731.9
     - 441.5 / 441.2
   * - ``npu_out_`` outputs
     - early arrival
     - 543.5 / 543.5
     - 338.0 / 338.2
   * - ``rst_n``
     - max_delay
     - 632.5 / 632.6
     - 524.0 / 523.9

Placing the block
-----------------

All signal pins stand on two edges. The west edge holds 527 pins on M4,
the NPU ingress ports and ``rst_n`` along the strip west of the tiles (y
165.6 to 190.4 um) and the NPU egress ports above them along the hub (y
214.9 to 263.3 um). The north edge holds 119 pins on M5, the APB ports
with ``pclk`` and ``presetn`` west of the store (x 2.0 to 59.1 um), the
scan ports east of the middle and ``clk`` 2 um from the north-east corner.
Each pin follows the placement of the logic behind it, and
``doc/pin_order_kriens_attn.csv`` gives each pin's place (release 1.5's
hand-off copy, the same as release 1.4's). The top routes signals on M2 to M7, and M8 and M9 carry near-solid supply
meshes over the whole die, so no SoC wiring may cross the block.

Clock
-----

``clk`` drives a trunk to a central tap, from which balanced branches
reach the four tile clock pins and the hub, whose sinks are brought level
with the tiles' sinks and trimmed after detailed routing. ``pclk`` drives
one root buffer at its port and a tree below it, and its two clock gates
take their clock from the root buffer's net, with their registers brought
level with the others. The figures are those of release 1.5's release
run: the flat clock script on layouts T13 and R19 for the first two rows,
and sign-off S20 for the mean arrivals. The two clocks are asynchronous
and meet only in two handshakes over two-flop synchronizers. The
constraints bound every crossing path to one ``clk`` period. The
specification (section "Budgets") allows each clock at most 595 ps of
insertion and 100 ps of skew over every flop and macro clock pin of both
levels, timed flat at the slow corner with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clk``
     - ``pclk``
   * - Latest arrival at a sink, flat, slow corner, 5% OCV
     - 498.5 ps (limit 595 ps)
     - 217.5 ps (limit 595 ps)
   * - Skew over all sinks, flat, slow corner, 5% OCV
     - 86.9 ps (limit 100 ps)
     - 43.9 ps (limit 100 ps)
   * - Mean arrival at the sinks, slow and fast corners
     - 454.4 ps (SS), 293.6 ps (FF)
     - 196.1 ps (SS), 124.6 ps (FF)

The SoC balances against the mean arrival at the sinks, not against the
port. The handed-off constraints count the port budgets from the register
nearest that mean at both corners (``reference_pins.tsv``): for ``clk``
``u_store.g_bank[1].u_bank.read_data[55]``, within 0.2 ps of the mean, and
for ``pclk`` the spare flop ``spare_030_flop_pclk``, within 0.5 ps. When
the SoC builds its tree, it treats each clock pin of the block as a sink
whose insertion is that mean arrival. The port budgets count from the
same mean arrival, so the links then keep the budgets of the interface
note.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Pin
     - In the block
   * - ``rst_n``
     - ``clk``
     - West edge, with ingress
     - Two-flop synchronizer, then a local flop in each tile. The port
       also forces ``npu_in_ready`` and ``npu_out_valid`` low.
   * - ``presetn``
     - ``pclk``
     - North edge, with APB
     - Two-flop synchronizer. The port also forces ``apb_pready`` low.

Both ports are active low and asynchronous at the pin. Every flop resets
synchronously, so both clocks must run while a reset is low. A
synchronized reset takes effect two or three edges after its port falls
and ends two or three edges after it rises. Each port must stay low for
at least four ``pclk`` periods (40 ns), because a shorter pulse can leave
the two sides of a crossing one handshake apart (specification, section
"Clock-domain crossings"). A two-clock simulation with resets at random
phases was clean for core resets of 22 ``clk`` cycles or more and for APB
resets of two ``pclk`` cycles or more. The effect of each reset is given
in the interface note, section "Resets".

The constraints bound each reset pin's path to its synchronizer to one
period of its clock, and its path to the outputs that it forces low to one
period with the output budget included. The Liberty views carry these
arcs, and the view check compares them with the routed layout.

Supply and IR drop
------------------

The block has one supply domain, VDD and VSS, and no supply pin on its
edges. It takes its supply from the SoC's bump array on M9, modelled as
16 um pads, 50 um apart in each direction for each rail, with the VDD and
VSS columns 25 um apart, on a grid centred on the die. Each pad feeds the
M9 straps of its rail that lie under it. The drop figures below hold for
that grid only, and other bump places need the analysis again. Inside,
each tile takes its supply through its M7 straps, which the top's M8 mesh
joins from above.

.. list-table::
   :header-rows: 1

   * - Part of the drop
     - Limit
     - Measured, VDD and VSS
   * - Tile, from its M7 pins to its cells
     - 1.0%
     - 0.80% (5.63 mV) and 0.89% (6.20 mV), release run T22
   * - Top, from the feed points to the tile pins and to its own cells
       and macros
     - 2.0%
     - 1.58% (11.1 mV) and 1.59% (11.1 mV), release run S20
   * - Total per rail
     - 3.0%
     - 2.39% and 2.47%

The outline has 6 rows and 19 columns of pads, 60 on VDD and 54 on VSS (release 1.2's: 7 x 21, 77 and 70); ``signoff/kriens_attn_power_aligned.toml`` lists every feed point. The block draws 296.6 mW on the workload, 219.7 mW of it in the four tiles (54.92 mW each, their macros' 24 mW included) and 42 mW in the top's macros, which is about 424 mA per rail at 0.7 V, 5.5 mA a VDD pad and 6.1 mA a VSS pad. In the top's analysis each tile draws its own run's
power through its pins, and the macros count 5 mW per 256 x 128 and 2 mW
per 256 x 32 at full rate, an estimate rather than a figure from their
views.

Port budgets
------------

Each budget below counts from the mean clock arrival at the block's
registers, at the slow corner. Every minimum delay is 0. The constraints
drive every input by a regular-Vt BUFx4 and load every output with 4 fF,
and the NPU and APB budgets hold in the shift mode too.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - ``npu_in_data``, ``npu_in_valid``, ``npu_in_ready``
     - ``clk``
     - Input and output delay 455 ps
   * - ``npu_out_data``, ``npu_out_valid``, ``npu_out_token``,
       ``npu_out_head``, ``npu_out_ready``
     - ``clk``
     - Output and input delay 410 ps
   * - ``apb_*``
     - ``pclk``
     - Input and output delay 4 ns
   * - ``scan_en``
     - ``clk`` and ``pclk``
     - A quarter of the shift period, 2.5 ns, in shift. Held at 0 in func
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - Half the period, 455 ps in func and 5 ns in shift
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``pclk``
     - Half the period, 5 ns
   * - ``rst_n``, ``presetn``
     - None
     - One period of the port's clock from the pin, as above

The NPU and APB budgets are those of the interface note. The tile's ports
are budgeted from the mean clock arrival at the tile's registers. The
top-side delay of each port group is timed flat on the final top at the
slow corner in both modes, and the margin is the budget less that delay.
The figures are those of release 1.5's release run (tile T13, top R19).
Both modes give the same figures for every group but ``scan_en``, which
the func mode holds at 0 and the shift mode times at the shift period.

.. list-table::
   :header-rows: 1

   * - Group
     - Direction
     - Budget (ps)
     - Top side (ps)
     - Margin (ps)
   * - ``in_``
     - input
     - 600
     - 331.7
     - 268.3
   * - ``out_ready``
     - input
     - 455
     - 276.5
     - 178.5
   * - ``ctl_``
     - input
     - 500
     - 297.3
     - 202.7
   * - ``live_``
     - input
     - 500
     - 223.4
     - 276.6
   * - ``rst_n``
     - input
     - 455
     - 322.5
     - 132.5
   * - ``scan_en`` (shift)
     - input
     - 6000
     - 3376.5
     - 2623.5
   * - ``scan_in``
     - input
     - 600
     - 304.9
     - 295.1
   * - ``qrd_``
     - output
     - 670
     - 623.6
     - 46.4
   * - ``out_``
     - output
     - 650
     - 498.8
     - 151.2
   * - ``ctl_``
     - output
     - 670
     - 450.9
     - 219.1
   * - ``prob_``
     - output
     - 680
     - 455.5
     - 224.5
   * - ``scan_out``
     - output
     - 650
     - 327.8
     - 322.2

``doc/tile_budgets.csv`` holds the table as the ``tile-budgets`` check
(``scripts/tile_budgets.tcl``) wrote it in release 1.5's release run, with
a row for each mode, and the hand-off copies the table of its own build.
Every group meets its budget. ``qrd_`` keeps the least margin, 46.4 ps, so
a tile rebuilt alone must keep its side of ``qrd_`` within the 239 ps that
the budget leaves it, or the top's slack shrinks by the difference.

Scan
----

The block has the modes ``func`` and ``shift``. In ``shift`` both clocks
run at 10 ns, and ``scan_en`` is 1 in shift cycles and 0 in the capture
cycles between them, which run at the same period. The shift constraints
leave ``scan_en`` free, so its changes are timed at that period into every
scan flop, clock gate and tile, in setup and hold. In ``func`` it is held
low. ``scan_en`` has a budget of 2.5 ns against both clocks, a quarter of
the shift period, because it also gates every scan output. Each chain holds one clock. Chains 0 to 15 run on ``clk``, each
through two of the tiles' 32 chains and a share of the top's own flops,
and chain 16 holds the top's flops on ``pclk``. No chain is longer than
2,000 flops, and none ends on the first stage of a synchronizer, whose two
stages stay together in a chain. With the spare flops in, the final
chains of release 1.5 hold 1,733 to 1,734 flops on each ``clk`` chain and
731 on the ``pclk`` chain, and the tile's eight chains 611 or 612.

The chains are stitched by place in the layout, so the RTL has no chains
and drives ``scan_out`` low. Every scan flop takes the rising edge, and
each link runs from the QN pin of the flop before it, so a chain inverts
its data once at every flop. Each level's chain order file gives every
position's instance and inversion. It is written by the layout and is not
among the handed-off files. Each scan output is ANDed with ``scan_en`` and
reads 0 outside shift, and the stitching gives each scan input a buffer
of its own at its port, which timing repair keeps. The clock gates take ``scan_en`` on their test enable, so they pass
the clock in shift. The shift test drives both clocks and compares every
chain of the routed netlists of both levels joined, which passed for all
17 chains on the release 1.5 layouts in its release run (50,137,304 flop
states and 30,505 scan output bits compared).

Spare cells and metal-only changes
----------------------------------

Both levels carry clusters of LVT spare cells for a late fix in metal and
vias only: 21 clusters and 357 spares in each tile, 47 clusters and 812
spares at the top (the specification's section "Spare cells and metal-only
changes" gives the mix and the rules). Every standard cell lies within
25 um of a complete cluster in the tile and 50 um at the top. Spare flops
are clocked and stitched into the scan chains, so a fix that uses one does
not touch the clock tree or the chain order. Spares are named
``spare_C_KIND``, their inputs are tied low and their outputs are open.
A netlist consumer that sweeps unloaded cells must keep them.

A change is made from a patch of the RTL:

.. code-block:: text

   make eco-head_tile ECO=eco/head_tile/NAME.patch
   make eco-kriens_attn ECO=eco/kriens_attn/NAME.patch

The stage works in ``build/eco/LEVEL/NAME``. It synthesizes the changed
RTL, finds the endpoints whose logic changed, maps the patch onto the free
spares within reach, rewires them on the released routed database, routes
only the changed nets, and writes DEF, GDS, netlist and SPEF under
``final/``. Then it checks the base layers against the release (every
instance keeps its master, origin and orientation, and the GDS below M1 is
unchanged) and signs the level off with ``signoff/LEVEL_eco.toml``, whose
``[frozen]`` section holds the base layers, the clock tree, the ports, the
pins and their order against the released DEF. If the spares cannot take
the change, the stage stops and lists what it lacked. The change must then
be made with new cells, which is not metal-only, and the level is signed
off again in full.

A change in the tile changes all four copies. After the tile's own
sign-off, the top must be signed off again with the tile's new views and
GDS, and the flat timing, the flat clock figures and the port budgets must
be measured again. ``runs/eco_trials.rst`` records one trial at each
level.

Tile changes at the top
-----------------------

A metal-only change in the tile reaches all four tile instances. The top
keeps its released DEF, netlist and parasitics, and only the tile's views,
GDS and RTL change under it. We take a tile change to the top in this order:

1. Change stage and tile sign-off, ``make eco-head_tile ECO=FILE``. The
   tile's run must end with SIGNOFF PASS, because the top's ``levels``
   check reads it.
2. Tile views, ``make eco-tile-views ECO=FILE``. The slow, typical and
   fast timing views and the LEF abstract are written from the changed
   tile's final database and parasitics, one session a corner as for the
   released views, into ``build/eco/head_tile/NAME/abstract``.
3. Top GDS, ``make eco-top-gds ECO=FILE``. The flow's merge streams the
   released top DEF with the released tile GDS first, and the result must
   equal the released top GDS byte for byte. It then streams it with the
   changed tile GDS into ``build/eco/head_tile/NAME/top/kriens_attn.gds``,
   which must hold four tiles whose shapes equal the changed tile's GDS.
4. Top sign-off, ``make eco-top-signoff ECO=FILE``. The run is named
   ``kriens_attn-tile-eco-NAME``, takes ``--record`` and writes into
   ``build/eco/head_tile/NAME/top_signoff``.
5. Flat checks, ``make eco-top-checks ECO=FILE``. Flat timing of both
   levels in func and shift at SS and FF, the flat clock and the tile port
   budgets are measured on the final netlists and parasitics of the two
   sign-off runs, into ``build/eco/head_tile/NAME/checks``.

``make eco-top-head_tile ECO=FILE`` runs steps 2 to 5 and stops at the
first that fails, and with ``make -k`` the flat checks also run after a
failed sign-off. It works on the output that the change stage left, so the
layout of the change is not made again.

The top's sign-off uses ``signoff/kriens_attn_tile_eco.toml``, which
includes ``signoff/kriens_attn.toml`` and sets its variables as below. The
defaults give the released top, so its own sign-off is unchanged.

.. list-table::
   :header-rows: 1

   * - Variable
     - Released top
     - Tile change NAME
   * - ``design``
     - ``designs/kriens_attn.json``
     - ``build/eco/head_tile/NAME/kriens_attn.json``
   * - ``gds``
     - ``build/kriens_attn/final/kriens_attn.gds``
     - ``build/eco/head_tile/NAME/top/kriens_attn.gds``
   * - ``tile_views``
     - ``build/head_tile/abstract``
     - ``build/eco/head_tile/NAME/abstract``
   * - ``tile_gds``
     - ``build/head_tile/final/head_tile.gds``
     - ``build/eco/head_tile/NAME/final/head_tile.gds``
   * - ``tile_report``
     - Empty, so the tile's run is looked for beside the top's
     - ``build/eco/head_tile/NAME/signoff/report.json``

The top's design description lists the RTL copy of the change stage
(``build/eco/head_tile/NAME/src/rtl``), the same files that the tile's run
read, so ``levels`` finds that run on the same GDS and RTL. The copy is
taken when the stage runs. A later edit of ``rtl/top`` is therefore not
seen until the stage is run again.

The configuration has no ``[frozen]`` section. The top's DEF is the
released one, and sign-off refuses to compare a start layout with itself.
The byte-for-byte merge of step 3 holds the top's own layout instead.

Caveats
-------

* The SRAM macros have typical timing views only, which every corner uses
  with a 10% derate either way. Every figure that rests on a macro arc is
  therefore an estimate.
* The kit gives the SRAM macros as abstracts without layout, so their
  cells in both GDS files are empty. The block's DRC and LVS have seen
  only the abstracts, and the SoC's merge must supply the macros' layout.
* The tile's views rest on the flow's own extraction. The hand-off's view
  check of the tile, against sign-off's parasitics, passes with its largest
  row at 9.9 ps (slow ``in_`` setup) against a tolerance of 10 ps.
* The views cover the func mode. Shift timing at the boundary comes from
  the shift constraints alone.

Sign-off status
---------------

Release 1.5 (``make signoff`` from a clean clone of commit 02ad03f) is the
release: SIGNOFF PASS for the tile and for the top (runs T22 and S20),
every project check passing with both clocks judged by the flat clock
script, an empty ``signoff/pending``, the hand-off views, constraints and
pin order written with the view checks within 9.9 ps (tile) and 1.2 ps
(top) and the handed-off constraints within 0.97 ps of the project's, and
the sign-off command's release bars (``--release``, runs T23 and S21)
passed at both levels. The tile's GDS is release 1.2's. The top is laid
out anew in the same outline with ``pclk``'s clock gates at the root of
its tree. What changes for the SoC against release 1.4: ``pclk``'s mean
arrival (196.1 ps at SS, 6.1 ps later) and its reference pin, the APB
pins' figures in the views (slow setup 993.5 ps, 75.7 ps less, and hold
125.1 ps, 67.4 ps more), and the other figures above. The pins keep their
places. The top's final global route ends with 5 gcells one track over
the router's adjusted capacity, and detailed routing ended with no
violation (``runs/release_1_5.rst``).
