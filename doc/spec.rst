Kriens-ATTN specification
=========================

Kriens-ATTN is the joint-attention engine of the object tracker in a drone
vision SoC. It is the SoC's only tracker attention engine. Template and
search tokens of one frame pass together through shared attention layers of
four heads, each 32 INT8 dimensions wide. The NPU projects Q, K and V and
streams them in over a 256-bit valid/ready link. The engine returns each
layer's attention output over a second 256-bit link, and between layers it
can drop the search tokens that the template's center query attends to
least.

The design runs in ASAP7 at 1.1 GHz (909 ps). It has two levels: four
copies of one hardened tile, ``head_tile`` (instances ``u_tile0`` to
``u_tile3``, tile h serving head h), under the top level ``kriens_attn``.
The top holds the query store and its crossbar, the NPU links, the token
ranker, the layer controller and the APB registers.

The ports, registers and link protocols are given in the interface note.
This document defines the function, the
micro-architecture, the budgets, the floorplan and the clocking.

Function
--------

Frames and layers
~~~~~~~~~~~~~~~~~

A frame has ``T`` template tokens at indices 0 to T-1 and ``S`` search
tokens at indices 64 to 63+S, with T at most 64 and S at most 144. Every
token keeps its index for the whole frame. A frame runs ``L`` layers (1 to
12). Each layer has a 208-bit layer mask. The first layer's mask holds
every configured token. A ranking layer writes a next mask, which becomes
the mask of the following layer. A layer that does not rank passes its own
mask on unchanged.

In each layer the NPU sends K, V and Q rows for every live token and head,
in the order given in the interface note. Rows of tokens that are not live
are never sent, and never read.

Attention
~~~~~~~~~

For a layer with live set ``A``, head h, query token t and key token k
(both in A), with signed INT8 rows Q(t,h), K(k,h) and V(k,h):

.. code-block:: text

   dot(t,k)   = sum over d = 0..31 of Q(t,h)[d] * K(k,h)[d]        (signed, 21 bits)
   s(t,k)     = sat16(dot(t,k) >>> SCORE_SHIFT)                     (arithmetic shift)
   m(t)       = max over k in A of s(t,k)
   E(t,k)     = exptab(m(t) - s(t,k))                               (unsigned, 8 bits)
   sum(t)     = sum over k in A of E(t,k)                           (16 bits, at least 255)
   acc(t)[d]  = sum over k in A of E(t,k) * V(k,h)[d]               (signed, 24 bits)
   recip(t)   = floor(2^24 / sum(t))                                (17 bits)
   R(t)       = recip(t) * OUT_SCALE                                (24 bits)
   O(t,h)[d]  = sat8((acc(t)[d] * R(t) + 2^27) >>> 28)

``sat16`` and ``sat8`` clamp to the signed 16-bit and 8-bit ranges. The
output row O(t,h) replaces Q(t,h) in the query store and is sent on egress.
With ``OUT_SCALE`` at 16, O is the probability-weighted mean of the value
rows, rounded half up.

The exp table is a 16-entry table of round(255 x 2^(-f/16)), shifted right
by the whole part:

.. code-block:: text

   exptab(x) = TAB[x mod 16] >> (x div 16)   for 0 <= x <= 127
   exptab(x) = 0                             for x >= 128
   TAB = 255 244 234 224 214 205 197 188 180 173 165 158 152 145 139 133

E is 255 for the key that holds the maximum, so sum(t) is at least 255 and
recip(t) at most 65,793. The sums are 32-bit sums held in 24 bits: with at
most 208 keys, ``|acc|`` is at most 208 x 255 x 128, below 2^23, so no bit above
bit 23 can differ from the sign. Likewise R is at most 65,793 x 255, which
is 2^24 - 1.

Ranking
~~~~~~~

A layer whose bit is set in ``LAYERS.RANK`` ranks. It computes its outputs
exactly like any other layer. In addition, for the center query c (a
template token, live in every layer), each tile h gives E_h(c,k) for every
live key k and recip_h(c). For each live search token k:

.. code-block:: text

   p(k) = sum over h = 0..3 of E_h(c,k) * recip_h(c)                (27 bits)

With ``S'`` live search tokens in the layer mask and the layer's ratio
``r`` (0 to 255), the ranker keeps ``K = (S' x r + 255) div 256`` of them
(that is, ceil(S' x r / 256)): those with the largest p, and of equal p the
one with the lower index. The next mask holds the layer's live template
tokens and the kept search tokens. A ratio of 255 keeps every search token
for S' up to 255.

Output order
~~~~~~~~~~~~

Egress sends, for each token of its output set in index order, the rows of
heads 0 to 3. The output set of a plain layer is its live set, and that of a
ranking layer is its next mask. Dropped tokens are computed but not sent.

Configuration check
~~~~~~~~~~~~~~~~~~~

A copy of the committed set is legal when ``1 <= T+S``, ``T <= 64``,
``S <= 144``, ``c < T`` and ``1 <= L <= 12``. An illegal copy starts no
frame. The ratio of a layer that does not rank is not used.

Reference model
~~~~~~~~~~~~~~~

The testbench carries a bit-exact model of this section as a SystemVerilog
package (``tb/attn_model_pkg.sv``). It computes every output row and every
next mask of a frame from the rows that the bench sends. Its cycle-free
results are the only reference; the RTL is held to them beat by beat.

Data flow and sequencing
------------------------

Frame start
~~~~~~~~~~~

The core is idle after reset and after each frame. A frame starts when the
core sees ``npu_in_valid`` high while idle. The layer controller then
requests a configuration copy over the crossing, checks it and, if it is
legal, starts layer 0. Until a copy requested after that point has passed,
``npu_in_ready`` stays low. An illegal copy sets ``CFG_ERROR`` and the
controller asks again. Because the copy is always requested after the
frame's first beat is offered, software can commit a new set at any time
between frames and the next frame takes it.

Layer start
~~~~~~~~~~~

At a layer start the layer controller makes the next mask the layer mask
(for layer 0, the configured tokens), sends it to the four tiles over
``live_`` in 13 cycles, pulses ``ctl_layer_start`` and opens ingress. The
ingress, egress and ranker read the layer mask from the controller. The
mask never changes inside a layer.

Ingress
~~~~~~~

The ingress unit takes each beat into a landing register at the west edge,
counts beats and maps the n-th token of the stream to the n-th set bit of
the layer mask. ``npu_in_ready`` comes from flops and rises only when the
next beat can be forwarded in the following cycle, so no queue is needed.
K and V beats are taken one a cycle. A Q beat is taken only once the
previous Q row has been written into the store, which allows about one Q
beat every eight cycles; the tiles need a new token only every 2N cycles,
so this rate is off the layer's critical path. It forwards each K and V row to the tile of its head
over that tile's ``in_`` bus, and writes each Q row into the query store
through the crossbar. It counts the tokens whose four Q rows have been
written at their banks, and drives that count to all tiles on
``ctl_qcount``. K/V forwarding has a fixed latency of a few cycles, and Q
rows come only after every K and V row, so a tile has written all its keys
and values before the count leaves 0. The token mapping walks the mask with
a find-first-set over the bits above the last token, so one beat a cycle is
kept up.

Tiles
~~~~~

Each tile walks the live queries in index order. For each query it runs a
score pass and then a value pass, and the value pass of query n runs at the
same time as the score pass of query n+1 (next section). The tile fetches
query n+1 over the crossbar during the passes of query n, and writes the
output row of query n back over its Q row while query n+1 is in its value
pass.

Egress
~~~~~~

The hub counts the output rows that each tile has had taken. Once all four
tiles have passed a token, egress reads its four rows, one from each bank,
one read at a time, and drives the link from a return register, which
stands between the banks and egress, and an output register at the west
edge. It gives about one beat every six cycles,
again far more than the tiles produce. In a
ranking layer egress sends the template tokens at once and waits for the
next mask before its first search token. Since the tiles reach the first
search token at least one query after c, the wait is short, and the tiles
never wait for egress.

Layer barrier
~~~~~~~~~~~~~

The next layer starts, and ingress opens again, only when all of these
hold: the last egress beat of the layer has been transferred, every tile
shows ``ctl_done``, and in a ranking layer the ranker has written the next
mask. Egress alone does not close a layer, because in a ranking layer the
tiles still compute the dropped search tokens after the last survivor has
left. This barrier keeps the key and value banks, the Q rows and the
outputs free of write-after-read hazards across layers. After the last
layer the core publishes the final status and returns to idle.

Tile micro-architecture
-----------------------

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bank
     - Macros
     - Contents
   * - Key bank
     - 2 x fakeram_256x128
     - K(t,h) at address t, elements 0 to 15 in the low macro and 16 to
       31 in the high macro
   * - Value bank
     - 2 x fakeram_256x128
     - V(t,h), same layout
   * - Score buffer
     - 2 x fakeram7_256x32
     - s(n,k) at address k, query n in macro n mod 2

Every macro is behind the wrapper ``sram_256x128`` or ``sram_256x32``. A
macro's read data is valid in the cycle after a read with its chip enable
high, and is undefined after a cycle without one, so every consumer takes
the data in that cycle.

Key steps and slots
~~~~~~~~~~~~~~~~~~~

With ``LANES`` multipliers for scores and as many for values, a key takes
``32 / LANES`` cycles, a key step. ``LANES`` is 16, so a key step is two
cycles: the first takes elements 0 to 15, the second 16 to 31. A pass over
N live keys takes 2N cycles.

Time is counted in pass slots. In slot n the tile runs the score pass of
query n and the value pass of query n-1. A slot lasts ``max(2N, 12)``
cycles, and below N = 40 at least as long as the finish stage needs (about
55 to 66 cycles). A slot starts only on an even cycle of the tile's
free-running phase bit, so the two cycles of every key step are the same two
phases in both passes.

Score pass
~~~~~~~~~~

The key bank is read at address k once per key step, both macros together,
and the two 128-bit halves are taken in turn by the 16 lanes. An adder tree
sums the 16 products, the two halves are added, the sum is shifted and
saturated to s(n,k), the running maximum takes it, and s(n,k) is written to
the score buffer in the first phase of a key step. The key read registers
sit along the key macros' pins, and the running maximum beside the score
write path.

Value pass
~~~~~~~~~~

The value pass of query n reads s(n,k) in the second phase of each key
step, forms m(n) - s(n,k), looks up E, reads V(k,h) and accumulates E times
each element into 32 accumulators of 24 bits (16 lanes, two cycles), and adds E into
the sum. It starts a fixed lag after the score pass of query n has written
its last score, because it needs the final maximum. The lag is paid once per
layer, not once per query, because the value pass of query n runs inside
slot n+1.

Score-buffer hazard
~~~~~~~~~~~~~~~~~~~

Slot n+2 writes the scores of query n+2 into the macro from which the value
pass of query n is still reading during the lag. The two never meet on the
port, because writes take the first phase and reads the second phase of
every key step, and slots start on the same phase whatever gaps the link or
the crossbar leave. They never meet on an address either: the write of key
k in slot n+2 comes 2N minus the lag cycles after the read of key k in
slot n+1, and the 12-cycle floor on a slot keeps that positive for small
layers.

Finishing a query
~~~~~~~~~~~~~~~~~

At the end of a value pass the 32 accumulators and the sum move to a finish
register set, and the accumulators clear. A serial divider forms recip in
17 cycles, and one multiplier normalizes the 32 elements in turn. The
output row then waits in the output register until ``out_ready``. All of
this takes under 80 cycles, so it is hidden inside the next slot when N is
above 40. The next value pass may end before the finish stage is free only
in small layers; the tile then holds the next slot.

Ranking layers
~~~~~~~~~~~~~~

In a ranking layer the tile holds the start of the slot that holds the
value pass of c until ``ctl_sync_go``, so the exp values and the
reciprocals of the four tiles arrive at the ranker in the same cycles.
During that value pass the tile sends each E(c,k) on ``prob_``, and sends
recip(c) when the divider has it.

Query store and crossbar
------------------------

The query store has four banks, each of two fakeram_256x128 macros read
and written together as one 256-bit row. Q row (t,h) is in bank
(t + h) mod 4 at address 4 x (t div 4) + h. The map rotates the bank with
the head, so the four tiles working on one token use four banks, and egress
reads a token's four rows from four banks.

The crossbar has six masters: ingress, egress and the four tiles. Reads and
writes take different paths. Each bank keeps a read request register for
each tile and for egress, next to the bank. Writes go over one write bus for
the whole store: the tiles' output rows (lower tile first) and the ingress Q
rows are taken one at a time, the chosen source is registered, and a bus
register next to the banks drives all eight macros. A bank writes the bus
row in a cycle in which it has no tile read, and egress reads at that bank
wait while the row is on the bus. A source is acknowledged only after the
macros hold its row, so the Q count and the output counts never run ahead
of the store. A single bus costs nothing in throughput, because the store
sees at most four output rows and four Q rows per token, against 2N cycles
per token of tile work, and it keeps the wide write mux in one place
instead of spreading a five-way mux at every bank across the hub. The Q-read
path has six stages:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - Tile request register drives ``qrd_``
   * - 1
     - Crossbar request register at the bank; arbitration follows
   * - 2
     - Macro captures the address
   * - 3
     - Bank read-data register
   * - 4
     - Forward register for the tile, next to the banks, after the bank
       select
   * - 5
     - Return register in the hub next to the tile
   * - 6
     - Tile input register

Exit criterion 2 asks for every bank to answer within 6 cycles with no
contention. The first layout of the top, with five stages, missed the clock
by 182 ps on the leg from the bank select to the return register next to
the tile, so the spare stage went there and the figure is now exactly 6. Tile reads have the highest priority, and the four tiles in
lockstep read four different banks, so their reads meet no contention in
practice.

Ranker
------

The ranker aligns the four tiles' ``prob_`` streams by token (it keeps a
small queue per tile, although the lockstep start makes them arrive
together) and writes the four exp values of token k as one 32-bit word at
address k of its fakeram7_256x32, head h in byte h. Once it has the four
reciprocals, it reads each live search token's word, forms p(k) and writes
it back. It then selects the K largest by a bitwise threshold search over
the stored sums, counting how many lie at or above each trial threshold,
settles ties by index in a last pass, and writes the next mask. It must
finish within 5,000 cycles of the last reciprocal.

Clock-domain crossings
----------------------

Two crossings join the ``pclk`` and ``clk`` domains, both as four-phase
request and acknowledge handshakes over ``sync_2ff`` synchronizers. Their
data-holding flops have no reset; only request and acknowledge flops do.

Configuration crossing. The core raises ``cfg_req``. The APB side, on
seeing it rise while its ``cfg_ack`` is low, loads the holding flops from
the committed set and raises ``cfg_ack``. While it sees neither request nor
acknowledge, it loads them from the committed set in every cycle, so they
follow each commit and, in reset, the reset set. The core, on seeing the
acknowledge, copies the holding flops and drops its request. The APB side
drops the acknowledge when it sees the request low. The core starts a new
request only while it sees the acknowledge low.

Status crossing. The core loads its holding flops with a snapshot and raises
``st_req``. The APB side copies the holding flops into the status registers
and acknowledges. The core loads the holding flops only while both its
request and the synchronized acknowledge are low.

After a reset. A reset of one side can cut a handshake short while the
other side is still loading. So after a reset the side that owns a
crossing's holding flops loads them again only once it has seen a full
round trip end:

* After ``rst_n``, the core first raises ``st_flush`` in place of
  ``st_req``. The APB side acknowledges a flush without copying anything.
  The holding flops keep the old snapshot until the flush has been
  acknowledged and released, so a transfer that the reset cut short
  completes with unchanged data. The core's first configuration request is
  likewise a flush, whose copy is dropped, so that the copy that starts a
  frame is loaded after the request that asked for it.
* After ``presetn``, the APB side answers a configuration request that is
  still up without loading the holding flops, and loads them again only for
  a request that rises after it has seen the request low. The flops then
  hold the set committed before the reset if the APB side saw the request
  no later than the edge at which its synchronized reset took effect, and
  the reset set if it saw the request later, which fails the core's checks
  and sets ``CFG_ERROR``. The core copies them only while the acknowledge
  is up, and they never load then.

These rules assume that each reset port stays low for at least four
``pclk`` periods. A shorter core reset can end before the APB side has seen
the cut request fall, and the flush then completes on the acknowledge of
the cut request, which leaves the two sides one handshake apart. A
two-clock simulation with resets at random phases of both handshakes, at
909 ps against 10 ns, was clean for core resets of 22 ``clk`` cycles or
more and APB resets of two ``pclk`` cycles or more, and showed such slips
below that.

Resets
------

Every flop has a synchronous reset or none, because ASAP7 has no scan flop
with an asynchronous reset. Datapath and holding flops have none. Each
reset port enters a ``sync_2ff`` in its own domain. The synchronized core
reset goes to each tile's ``rst_n`` pin, where a local flop takes it again
before its fan-out tree. The handshake outputs (``npu_in_ready``,
``npu_out_valid``, ``apb_pready``) and the ingress accept term are also
gated by the raw reset port, on paths with their own timing bound (see
the constraints).

Budgets
-------

Layer time
~~~~~~~~~~

For N of 40 or more live tokens a layer takes 8N cycles of K/V ingress, a
few cycles for the first Q row, then N+1 slots of 2N cycles, then a short
tail for the last normalization and four egress beats. For N = 208:

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - K/V ingress, 8 x 208
     - 1,664
   * - First Q row written and fetched
     - about 40
   * - 209 slots of 416 cycles
     - 86,944
   * - Value-pass lag, finish stage and egress tail
     - about 100
   * - Total
     - about 88,750

That leaves about 1,250 cycles, six a query, against the 90,000 limit of
exit criterion 2, so slots must follow each other with no bubble. A ranking
layer has the same slots; its one lockstep wait costs a few cycles. With
``LANES`` at 8 a key step takes four cycles and a layer about 175,000
cycles, so only 16 lanes meet the limit.

Q-read latency
~~~~~~~~~~~~~~

Six stages from the tile's request register to its input register, as
tabled above. The longest legs belong to tile 3 reading bank 0. Its request
(edge 0 to 1) runs from tile 3's pins to the request register in the band
under pair 0. The read data (edge 3 to 4) runs from bank 0's read-data
register through the bank select to tile 3's forward register in the band
under pair 3, and then (edge 4 to 5) to the return register in the band over
tile 3. Measured between the middles of the pairs, the tiles and the bands:

.. list-table::
   :header-rows: 1

   * - Leg
     - Aligned outline (R17), east-west + north-south
     - Wide outline (release 1.2)
   * - Edge 0 to 1, tile 3's pins to pair 0's band
     - 320 + 53 um
     - 272 + 91 um
   * - Edge 3 to 4, pair 0's band to pair 3's band
     - 320 + 0 um
     - 172 + 0 um
   * - Edge 4 to 5, pair 3's band to tile 3's band
     - 0 + 41 um
     - 100 + 79 um

In R16 the registers' middles stand closer than the bands' middles: bank
0's read-data register at x 143 um and tile 3's forward register at x
397 um, 254 um apart. Each leg is a stage of its own, and the locked
bench's latency run gives the six cycles on every layout.

Clock
~~~~~

Insertion is at most 595 ps and skew at most 100 ps over every flop and
macro clock pin of both levels, timed flat at the slow corner with 5% OCV.
Skew is the latest late arrival at any of these pins less the earliest
early arrival at any of them. A clock gate is part of the tree and not a
sink, and its enable is judged by the gate's own setup and hold checks in
the flat timing.
On the aligned die the latest tile clock pin, tile 0's, is about 530 um of
trunk and branch from the NE corner: 123 um down the east end to the strip
at y 224.9 um, 207 um west to the central tap, and 196 um to the pin (560
um on release 1.2's die). The plan below is release 1.2's; the flat clock
of R19 gives ``clk`` a latest arrival of 498.5 ps and a skew of 86.9 ps,
and ``pclk`` 217.5 ps and 43.9 ps.

.. list-table::
   :header-rows: 1

   * - Part
     - Nominal
     - With 5% late derate
   * - ``clk`` port to the latest tile clock pin, 560 um
     - 320 ps
     - 336 ps
   * - Tile clock pin to its latest sink, budget
     - 240 ps
     - 252 ps
   * - Total
     - 560 ps
     - 588 ps

The trunk figure scales the first plan's 285 ps for 500 um. In the routed
tile of run T6 sign-off gives a mean clock arrival of 182.9 ps and a skew of
7.8 ps at its port registers; the project's tile clock check, which takes
the latest late arrival less the earliest early one over every sink, is
budgeted at 25 ps. Skew is then planned as that spread, 10 ps between the
four tile clock pins, and about 45 ps that OCV takes on the unshared
branches below the central tap, 80 ps in all. Early arrivals are timed with
the libraries' smallest pin capacitances, so at about 450 ps of insertion
the early analysis alone comes some 20 ps ahead of the late one at the same
pin: the 100 ps limit leaves little beyond that. The trunk and branches run
on M6 and M7 with double width and spacing.

The tile's clk pin drives a single buffer beside it, which drives the wire
to the root of the tile's tree. The tree builder may put that root in the
middle of the sinks, and the pin would then drive some 70 um of wire
itself, so that the tile's insertion would depend on what drives the pin.
Without the buffer (release 1.2 candidate) the tile's registers came about
171 ps after the top's pin buffer but 182 ps after sign-off's port driver.
Each clock gate's branch in the tile is then brought to the mean of the
tile's registers after detailed routing, as the hub's branches are below.

The top's own flops and macros are balanced to the tile sinks' mean: each
quarter of the hub and each clock gate's registers are brought to the mean
arrival at the tile pins plus the tile's own mean insertion from its clock
pin, by delay buffers ahead of that branch. The tile's insertion is set in
the top's configuration from the flat timing of the tile behind the top's
pin buffer (182.6 ps in run R14). The hub is balanced once on placement
estimates after the tree is built and again on the first global route,
since routing moved the branches by up to 15 ps against the estimates (run
R8). Detailed routing then moves each branch by -5 to +17 ps against the
global route, and a delay buffer is a step of about 25 ps, so after
detailed routing each branch and each tile pin is trimmed on the extracted
wires. A trim swaps the threshold voltage of the cells that the branch alone
passes through (its LVT delay buffers, its clock gate or tap, and the
buffers that its root alone drives) in steps of 4 to 12 ps until the
branch is within 3 ps of its target. A swap keeps the footprint and pins,
so no wire changes. A clock gate hangs on a branch of its own from the
central tap, not on a quarter's tree, since its registers would otherwise
come a whole tree's depth late.

``pclk`` is held to the same limits over its 731 registers. Its tree grows
from one root buffer at the port, and its two clock gates would hang on
its leaves and put their 383 registers a whole tree's depth after the
others. Each gate therefore takes its clock from the net of the tree's
root buffer, and the side that comes first waits by delay buffers, so that
the means of the gated and the free registers are within 5 ps on placement
estimates.

Power and IR drop
~~~~~~~~~~~~~~~~~

Static IR drop is at most 3% per rail in total, shared as 1.0% inside the
tile, from its M7 pins to its cells, and 2.0% in the top, from the feed
points to the tile pins. Macros count 5 mW per 256x128 and 2 mW per 256x32
at full rate, so a tile's macros draw 24 mW and the top's 42 mW. In the
top's drop analysis each tile draws its own run's power through its pins.

Cells
~~~~~

The estimates are 27,000 cells a tile and 18,000 for the top, 45,000 of
unique logic. The locked ceilings are twice that. SLVT cells are at most
35% of each level's cells.

Port budgets
~~~~~~~~~~~~

Top ports are timed as the interface note gives. Every input and output of
the tile is registered on the tile's side close to its edge. A tile port's
budget is the delay that the top side may take, from the mean clock arrival
at the tile's registers, and the tile's constraints hold the rest of the
period for the tile. The budgets were measured on a top whose repairs still
strung small buffers a few microns apart into the wires to the tile pins,
so most groups took more than half the period on the top side. Without
that cure (from run R12 on) the top side takes less, and every group keeps
margin against its budget, as the last two columns show. The values stay
as they were. Each budget below is the top-side delay of its group, measured flat at the
slow corner in func mode on the routed top (``tile-budgets`` on the final
layouts of S4 and T5), rounded up with at least 27 ps of margin where that
figure exceeded the first budget. The last two columns give the same
measurement on the layouts of release 1.5 (tile T13, top R19), where
``scan_en`` is timed in shift mode and has a budget of its own, the top's
quarter of the shift period plus its tree with margin:

.. list-table::
   :header-rows: 1

   * - Group
     - Direction
     - Top side, S4 (ps)
     - Budget (ps)
     - Top side, R19 (ps)
     - Margin, R19 (ps)
   * - ``in_``
     - input
     - 527.0
     - 600
     - 331.7
     - 268.3
   * - ``out_ready``
     - input
     - 310.4
     - 455
     - 276.5
     - 178.5
   * - ``ctl_``
     - input
     - 443.7
     - 500
     - 297.3
     - 202.7
   * - ``live_``
     - input
     - 451.9
     - 500
     - 223.4
     - 276.6
   * - ``rst_n``
     - input
     - 390.3
     - 455
     - 322.5
     - 132.5
   * - ``scan_en`` (shift)
     - input
     - --
     - 6000
     - 3376.5
     - 2623.5
   * - ``scan_in``
     - input
     - 548.7
     - 600
     - 304.9
     - 295.1
   * - ``qrd_``
     - output
     - 640.2
     - 670
     - 623.6
     - 46.4
   * - ``out_``
     - output
     - 601.9
     - 650
     - 498.8
     - 151.2
   * - ``ctl_``
     - output
     - 616.4
     - 670
     - 450.9
     - 219.1
   * - ``prob_``
     - output
     - 653.0
     - 680
     - 455.5
     - 224.5
   * - ``scan_out``
     - output
     - 604.0
     - 650
     - 327.8
     - 322.2

The budgets were first set from the top at global route. On the routed top
R7 four output groups took more than those first budgets (``ctl_`` 616.4 ps
against 500, ``prob_`` 653.0 against 600, ``scan_out`` 604.0 and ``out_``
601.9 against 600), so each output group and ``live_`` got its measured
figure with margin. In T5 the tile's own side of these paths, from the mean
clock arrival to the pin, was at most 204.6 ps for ``prob_`` and 210.3 ps
for ``ctl_``; with the 27 ps setup uncertainty that leaves 677.4 and 671.7
ps of the period, so 680 ps on ``prob_`` asked the tile's repair for about
3 ps, which T6 gave.

On the layout of release 1.0 (R10) two groups took more than their
budget, ``out_`` 726.7 ps and ``prob_`` 711.7 ps. The router's repairs had
strung up to 17 small buffers into each of those wires, a few microns
apart, as a cure against crosstalk that no limit of ours asks for. Without
that cure (R12, the release 1.1 layout) every group meets its budget, and
``qrd_`` keeps the least margin. On the aligned top (R19) the ``qrd_`` leg
runs about 320 um east to west from tile 3's pins to bank 0's band, against
272 um on the wide one, and keeps the least margin, 46.4 ps.

I/O environment
~~~~~~~~~~~~~~~

Every input of both levels is driven by a BUFx4 of the regular-Vt library
and every output drives 4 fF, at both corners. Clock ports are driven by
the same buffer.

Floorplan
---------

Top
~~~

The top is a 1.4:1 rectangle of 487.620 x 348.300 um (169,838 um2), on the
placement grid (0.054 um sites, 0.27 um rows, 1.08 um core margins). The
four tiles stand in a row along the south edge, tile 0 at the west, with
10 um plain channels between them and a 5 um strip at the east end. The
hub runs along the whole north side, 159.8 um deep, the deepest whose die
stays within this release's area target of 170,000 um2, and every
tile's pin edge faces it. The shape
leaves a strip of 66.0 um west of the tile row, under the hub.

* NPU ingress ports (``npu_in_*``) and ``rst_n`` on the west edge along the
  west strip, beside ingress's landing registers, and NPU egress ports
  (``npu_out_*``) on the west edge along the hub, beside egress.
* APB ports on the north edge west of the store, scan ports east of the
  middle, and the ``clk`` port at the NE corner.
* The eight query-store macros along the hub's north edge as four mirrored
  pairs, pair h centred over tile h, its two macros back to back with their
  pins facing the gaps beside the pair. The ranking macro stands 28 um west
  of pair 0, facing west. The longest bank-to-tile leg (bank 3 to tile 0's
  forward register, or bank 0 to tile 3's) is 320 um east to west between
  the bands' middles, 254 to 266 um between the registers' middles.
  Towards the NPU links, bank 3 to the egress return register runs about
  200 um, that register to egress about 155 um, and ingress's beat
  register to tile 3's forward register up to about 290 um, each a
  register-to-register stage of its own (layout R16).
* Register bands: each tile's input and capture registers and a 64-bit
  slice of the write bus register in a 20 um band over the tile, and each
  bank's registers with tile h's forward register in a 20 um band as wide
  as tile h, ending 10 um below pair h.
* A clock trunk down the hub's east end and west along the strip between
  the tiles' halo and the store to a central tap halfway between the clock
  pins of tiles 1 and 2, with balanced branches to the four tile clock
  pins, to a tap in each quarter of the hub and to the hub's clock gates.

The tiles block M1 to M7 under their row and the store's macros M1 to M4,
so the top's east-west wires on M2 and M4 run in the depth between the
store and the tiles, about 72.7 um here, and over the macros only M6 runs
east to west. The crossbar's bisection sets the demand: every bank's read
data goes to all four forward registers, so about 1,024 read-data wires,
the write bus's 256 wires to the macros, ingress's 256 rows and the
capture rows' traffic to the write bus cross the hub's middle cuts. The
hub model (``scripts/hub_model.py``) gives, on the routed layout's
placement:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Worst north-south cut, across pair 1's macros (x = 230 um), wires on
       M2, M4 and M6, model
     - 1,183 + 1,105 + 1,068 = 3,356 (the router routes 2,485)
   * - Tracks after the router's 25% reserve across that cut
     - 1,262 + 1,168 + 1,752 = 4,182
   * - Worst east-west cut (y = 240 um), M3, M5 and M7, model
     - 3,999 wires, 18% of the tracks after the reserve
   * - Final global route, tracks over the router's adjusted capacity
       (75% of the free tracks), and edges with more wires than free tracks
     - 5 gcells one over each (R19; R18: 1; R17: 2 on 2 gcell edges and
       none over the free tracks; release 1.2: 4, and none)

Release 1.2's top had the same die rule with a 190.1 um hub (529.956 x
378.540 um). Its store stood back to back in the hub's middle, and runs
K1 to K15 found no shallower hub for that arrangement; the record "Hub
arrangement" gives the three arrangements tried on the 159.8 um hub. The
bump grid gives this die 6 rows and 19 columns, 60 VDD and 54 VSS pads, 8
to 9% fewer per area than on release 1.2's die, so each pad carries 28 to
30% more of the block's current. The same 27 VDD and 24 VSS pads stand
over the tile row, which draws most of it, and the top's drop is 1.58% and
1.59% on R19 (release 1.2: 1.57% and 1.48%).

The top's logic fills about a tenth of the hub and strip, and it is placed
at a density of 0.45 with two free sites beside each cell.

Tile
~~~~

One outline for all four copies, set by 53% starting utilization of cells
and macros over the core. With the synthesized tile (9,278 um2 of cells and
macros) that gives a core of 94.50 x 185.22 um and a die of 96.667 x
187.394 um (18,115 um2), with margins of at least 1.08 um once the core
is snapped to the sites and rows, against the first estimate
of about 100 x 196 um, which assumed 27,000 cells. The key macros stand stacked
on the west edge, mirrored so that their pins face east. The value macros
stand stacked on the east edge, pins facing west. The score macros sit
between them at the south end. The datapath fills the middle column. All
signal pins are on the north edge, with the clock pin in its middle.

Routing and power grid
~~~~~~~~~~~~~~~~~~~~~~

Tiles route signals on M1 to M6 and the top on M1 to M7; M8 and M9 carry
only power. The tile has M1 rails and M5, M6 and M7 straps, with its supply
pins on M7. The top has M8 and M9 straps over everything, joined to the
tiles' M7 pins and to its own stack in the hub. Since the tiles' whole
current comes down through them, both layers are near-solid meshes of 2 um
straps, VDD and VSS in turn every 3 um. The supply comes from the SoC's
bump array, modelled as 16 um pads on M9 at a 50 um pitch for each rail,
the rails offset by 25 um, each pad feeding the rail's straps under it.
The bump grid is modelled centred on the die, with the die's height and
width over the pitch rounded down: 6 rows and 19 columns on the aligned
die, which gives 60 VDD and 54 VSS pads (7 rows and 21 columns, 77 and 70,
on release 1.2's). The top's drop was 1.58% on VDD and 1.59% on VSS on
R19. The top's 2.0% holds at every node of
the top, its own cells and macros included. The ranking macro is 8.36 um wide and its supply
pins are M4 rails, so it gets M5, M6 and M7 straps of its own up to M8.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns.
``scan_en`` is 1 in shift cycles and 0 in the capture cycles between them,
which run at the same period, so the shift mode's constraints leave it free
and time its changes at that period, and ``func`` holds it at 0. Because
``scan_en`` also gates every scan output, the top gives it a quarter of the
shift period, from both clocks, and the scan data ports half (the tester's
timing is not given). Scan chains each hold one clock. The tile has 8
chains on ``clk``. The top threads them through its own flops and the
tiles, in 16 chains on ``clk`` and one on ``pclk``. No chain is longer than
2,000 flops, and none ends on a synchronizer's first stage. Clock gates are
the ``clock_gate`` wrapper around ICGx1, with ``scan_en`` on its test
enable.

Spare cells and metal-only changes
----------------------------------

Both levels carry spare cells, so that a late fix changes only metal and
vias and keeps every base layer. For the tile this matters most, because a
new placement of the tile means a new sign-off of the block that the top
instantiates four times.

Mix
~~~

The mix follows what a fix in this design takes. The register banks are
clock-gated, the control is made of decode terms, enables and small
counters, and the most likely late changes are a wrong constant, a missing
term in an enable or a condition that must be delayed by one cycle. Each
cluster holds:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Use in a fix
   * - ``inv2``, ``inv4``
     - INVx2, INVx4
     - 1 each
     - polarity, and a second drive for a longer net
   * - ``buf2``, ``buf4``
     - BUFx2, BUFx4
     - 1 each
     - hold delay, and splitting a net whose load grew
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - 2 each
     - decode terms and qualifiers
   * - ``ao21``, ``oa21``
     - AO21x1, OA21x2
     - 1 each
     - a set or clear term added to an enable, a two-way select
   * - ``xor2``, ``xnor2``
     - XOR2x1, XNOR2x1
     - 1 each
     - flipping a constant bit under a select, compares
   * - ``ao22``
     - AO22x1
     - 1
     - the recirculating select of a spare flop with an enable
   * - ``flop_1``, ``flop_2``
     - SDFHx1
     - 2
     - a delayed condition or a sticky status bit
   * - ``tiehi``, ``tielo``
     - TIEHIx1, TIELOx1
     - 1 each
     - a changed constant; the low tie also holds every spare input

That is 17 cells and about 8 um of row, placed as two abutting rows. Spares
are LVT. A metal-only fix cannot change a cell's threshold, and LVT is
faster than RVT on a timed path without adding to the SLVT share. At the
top, a cluster that has ``pclk`` flops within reach also holds a third flop
(``flop_pclk``) on ``pclk``.

There is no spare clock gate. Using one would put a new cell into the
routed clock tree, so a register with an enable is made instead from a
spare flop and a recirculating select (``ao22``, or ``ao21`` with an
inverter). One low tie holds the 28 inputs of a cluster. The net never
switches and the sign-off limits set no fanout bar.

Count and reach
~~~~~~~~~~~~~~~

The spares of a level make at least 1% and at most 3% of its placed cells,
which are its standard cells in the final layout other than taps, fillers
and decaps. Every such cell lies within the level's reach of a cluster
that holds every spare type: 25 um in the tile and 50 um at the top,
measured in a straight line from the cell's origin to the nearest spare of
the cluster. A wire from a cluster runs at most 1.41 times as far.

Clusters stand on a grid centred on the core. A grid point is used when it
stands on a row, clear of macros, their halos, blockages and taps, and at
least 20 cells or ports lie within reach of it. Grid points over a macro
are dropped rather than moved, so that no cluster lands on a macro's pin
face. A second pass then walks a grid of a fifth of the reach, row by row,
and puts a cluster on each free point that has a cell or port within reach
but no cluster within four fifths of it. That pass covers the channels
between the store's macros and the corners by the ports, where the repairs
put buffers after the clusters are in. The margin of a fifth of the reach
is kept for those buffers. Each cluster takes the nearest free sites
around its point, with the detailed placement's padding between its cells.

In the tile the clusters go in at the start of the second global
placement, and at the top after it, since at the top's first global
placement the ports are not placed yet and the logic of the NPU links
sits in the middle of the hub. Either way they go in ahead of the scan
chains. The top's west strip holds few cells (56 in the release 1.2
candidate, mostly buffers of the NPU links), and it gets the five clusters
that reach them.

.. list-table::
   :header-rows: 1

   * - Level
     - Reach
     - Grid
     - Farthest point of a grid cell
     - Clusters
     - Spares (share placed, routed)
   * - ``head_tile``
     - 25 um
     - 21 x 27 um
     - 17.1 um
     - 21
     - 357 (1.67%, 1.54%)
   * - ``kriens_attn``
     - 50 um
     - 50 x 50 um
     - 35.4 um
     - 49
     - 845 (2.38%, 2.05%)

The figures are those of the release 1.2 candidate. Repair adds cells after the
clusters are in, so the share falls from placement to the routed layout.
The reach and the count are measured on the placed and on the routed DEF by
``scripts/spare_reach.py``, which fails when a cell is beyond reach, a
cluster lacks a type or the share leaves 1% to 3%.

Spare flops
~~~~~~~~~~~

Spare flops are stitched into the scan chains and clocked from the start.
Each takes the root of its clock (``clk``, or ``pclk`` for the APB flop at
the top) before the clock tree is built, so the tree builder balances it
with the other sinks, and the chains are stitched by location with the
spares in. A fix then uses D and QN only, and the chains, the tree, the
flat insertion and the skew stay as signed off. The cost is two flops a
cluster in the chains and the tree (42 in the tile, 0.9% of its flops),
and the clock power of idle flops, which is counted in the sign-off power.

The other choice, a spare flop with its clock tied, costs nothing until it
is used. But then the fix adds a clock sink to a routed tree, and the
insertion, the skew and the flat clock figures must be measured again
after every change. A fix in metal alone that changes the tree is the
riskiest kind, so we do not use it.

Keeping the spares out of the function
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Spares are inserted in the layout, at the start of the second global
  placement, not in synthesis.
* Every spare input is on its cluster's low tie and every output is open.
  A spare flop's D is on the tie, its clock, scan enable and scan input are
  connected like any scan flop's, and its QN drives the next scan input.
* Spares are placed FIRM, so that the placers and legalization leave them
  where they are, and fillers and decaps fill only the free sites.
* Gates and ties are set do-not-touch from the start, so that no repair
  resizes, buffers or removes them. Flops are set do-not-touch only once the
  clock tree stands, since a do-not-touch flop stops the tree builder.
* Spares are named ``spare_C_KIND`` (cluster ``C`` as three digits, ``KIND``
  from the table, with a number where the cluster holds two) and their tie
  nets ``spare_C_low``. Nothing else in the design matches ``spare_*``. The
  equivalence check of a routed netlist sets aside the free spares, those
  whose inputs are all on a low tie. A spare that a change has used keeps
  its name and is proved with the rest of the logic.
* Sign-off's structure check reports nothing on the spares, since their
  outputs drive no net, so the sign-off configurations carry no entry for
  them. Should a later check report them, each item is accepted by the
  pattern ``spare_*`` alone, with its reason. A wrongly wired used spare
  fails the equivalence check.

Metal-only change stage
~~~~~~~~~~~~~~~~~~~~~~~

A change starts as a patch to the RTL of one level, kept with its reason
in ``eco/LEVEL/NAME.patch``. ``make eco-LEVEL ECO=FILE`` runs it on the level's routed database in
``build/eco/LEVEL/NAME``:

1. The RTL with the patch applied is synthesized with the level's own
   settings.
2. The changed logic is found by simulating the new netlist and the
   released routed netlist side by side from the same random register
   states and inputs, with ``scan_en`` at 0. A net of the new netlist that
   behaves as a net of the released one is taken from it. The stage first
   looks for a few internal nets of the released netlist where the change
   enters, from which the two netlists agree again. Such a net must correct
   at least two changed endpoints without moving any other, and its patch
   must be smaller than theirs. The patch then drives the net in place of
   its old driver, and the net's loads and wires to them stay. Each
   changed register, clock-gate enable, macro pin or output that no such
   net corrects takes its own patch: the cells that feed it from nets that
   have no partner, or its old net corrected by one gate. The method used,
   and why, is printed and kept with the patch. The simulation only
   selects the patch, and step 6 proves it.
3. The patch is mapped onto the spare types alone, and each of its cells
   goes to the nearest free spare of its type. A cell must lie within the
   level's reach of the middle of the pins that it joins. A new flop must be on an
   ungated clock of the spare flops. Otherwise the stage stops and names
   what it lacked.
4. The spares are rewired on the routed database, the wires of every net
   whose pins changed are taken out, and only those nets are routed again.
   No antenna diode is added, since a diode is a cell. DEF, GDS, netlist
   and SPEF are written as for a release.
5. The base-layer check compares the changed layout with the released one.
   Every instance (cells, spares, taps, fillers, decaps, macros) keeps its
   master, origin and orientation, none is added or removed, and the GDS
   layers that the cells and macros draw up to V0 (wells, fins, active,
   gates and their cuts, implants and threshold layers, LIG, LISD and V0)
   are unchanged. M1 and the layers above it may change.
6. The changed netlist is proved equal to the changed RTL, and the level
   is signed off with an output folder of its own, with its ``[frozen]``
   base layers against the released layout.

A change in the tile changes all four copies at the top. After the tile's
own sign-off, the top is signed off again with the tile's new views and
GDS, and the flat timing, the flat clock figures and the tile port budgets
are measured again.

A change that the spares cannot take is made instead by the router's own
netlist update (see the Tools note), which keeps the cells and wires that
still serve and places new cells. That change is not metal-only, so it is
named as an all-layer change and the level is signed off again in full.
