Kriens-ATTN interface
=====================

This note gives everything that can be seen at the ports of ``kriens_attn``
and of its hardened tile ``head_tile``, and at the APB registers. The
arithmetic that produces the output rows is defined in the specification
(section "Function"), and the testbench checks both documents.

Conventions
-----------

* Every core port is sampled and driven on the rising edge of ``clk``. The
  APB ports use ``pclk``.
* A valid/ready transfer happens at a rising edge where both are high.
* A 256-bit row holds 32 signed INT8 elements. Element ``d`` sits in bits
  ``[8d+7:8d]``.
* Token indices run from 0 to 207. Indices 0 to 63 are template tokens and
  64 to 207 are search tokens. A frame has ``T`` template tokens (indices 0
  to T-1) and ``S`` search tokens (indices 64 to 63+S).
* A token is live in a layer when its bit in the layer mask is set. ``N`` is
  the number of live tokens of the layer, and the n-th live token is the
  live token with the n-th smallest index (n counts from 0).

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - Core clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to both clocks at the pin
   * - ``pclk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low
   * - ``npu_in_data``
     - in
     - 256
     - Ingress row
   * - ``npu_in_valid``
     - in
     - 1
     - Ingress valid
   * - ``npu_in_ready``
     - out
     - 1
     - Ingress ready
   * - ``npu_out_data``
     - out
     - 256
     - Output row
   * - ``npu_out_valid``
     - out
     - 1
     - Egress valid
   * - ``npu_out_token``
     - out
     - 8
     - Token index of the row on ``npu_out_data``
   * - ``npu_out_head``
     - out
     - 2
     - Head of the row on ``npu_out_data``
   * - ``npu_out_ready``
     - in
     - 1
     - Egress ready
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - Byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - Transfer done
   * - ``apb_pslverr``
     - out
     - 1
     - Error response
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; held low in functional mode
   * - ``scan_in``
     - in
     - 17
     - Scan chain inputs; chains 0 to 15 on ``clk``, chain 16 on ``pclk``
   * - ``scan_out``
     - out
     - 17
     - Scan chain outputs

The scan ports are declared in the RTL. The RTL drives ``scan_out`` low and
leaves ``scan_in`` unread; the chains are stitched in the layout.

Ingress link
------------

A frame starts when ``npu_in_valid`` is seen high while the core is idle.
The core then requests a copy of the committed configuration, checks it,
and raises ``npu_in_ready`` only once a copy that was requested after that
point has passed its checks. If the copy fails, the ``CFG_ERROR`` status bit
is set and the core requests a new copy as soon as the handshake is free.
``npu_in_valid`` may fall again before ``npu_in_ready`` rises. The core
keeps requesting, whatever ``npu_in_valid`` does, until a copy passes. It
then starts layer 0 (``BUSY`` 1) and raises ``npu_in_ready`` with no beat
on the link, and layer 0 then waits for the next beat.

Each layer takes exactly ``12N`` beats, in this order:

#. For each live token in index order, eight beats: K for heads 0, 1, 2
   and 3, then V for heads 0, 1, 2 and 3 (``8N`` beats).
#. For each live token in index order, four beats: Q for heads 0, 1, 2 and
   3 (``4N`` beats).

The beats carry no sideband. The n-th token of a layer's stream is the
n-th live token of that layer's mask. The NPU may hold ``npu_in_valid`` low
for any number of cycles between beats. The engine takes K and V beats one
a cycle and Q beats about one every eight cycles, each Q row being written
into the query store before the next is taken.

After the last beat of a layer ``npu_in_ready`` stays low until the layer
barrier opens: the last egress beat of the layer has been transferred,
every tile has finished its last live query and written its output row,
and, in a ranking layer, the ranker has written the next mask. After the
last layer of a frame the core is idle, and the next beat starts a new
frame.

Egress link
-----------

Each egress beat carries one output row with its token index on
``npu_out_token`` and its head on ``npu_out_head``. A token's four rows go
out on four consecutive beats, heads 0 to 3. Tokens go out in index order.
In a plain layer every live token goes out. In a ranking layer only the
tokens of the next mask go out: the template tokens first, as soon as they
are computed, and then, once the next mask is written, the surviving search
tokens.

Egress gives about one beat every six cycles, since it reads one row at a
time. ``npu_out_valid`` never depends on ``npu_out_ready`` in the same
cycle.
Once raised, ``npu_out_valid`` and the data and sideband stay unchanged
until the transfer. The NPU may hold ``npu_out_ready`` low for any time.
A token's rows go out only after all four tiles have written them, so the
ready of one link never blocks the other inside a layer, but back-pressure
on egress delays the layer barrier. A token's rows go out only after the Q
rows of the next live token have been taken, or after the layer's last
beat, so the NPU must not wait for a token's output before sending the
following Q rows.

Resets
------

Each reset port enters a two-flop synchronizer in its own domain, so a
synchronized reset takes effect two or three edges after the port falls
and ends two or three edges after it rises. Each reset port must stay low
for at least four ``pclk`` periods (40 ns). The crossings between the
domains finish an interrupted handshake only if the reset is seen by the
other side's round trip, and a shorter pulse can leave the two sides one
handshake apart. ``npu_in_ready`` and
``npu_out_valid`` are also forced low by the ``rst_n`` port directly, and
``apb_pready`` by the ``presetn`` port, so no transfer completes on either
link or on APB while its reset port is low, nor until its synchronized
reset has ended.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The running frame is dropped. Every tile, the query store's control,
       ingress, egress, the ranker and the layer controller return to idle.
       The memories keep their contents but are read again only after they
       are written. The APB registers and the committed configuration keep
       their values. The core publishes the reset state (idle,
       ``FRAMES`` 0, ``CFG_ERROR`` 0, mask all zero) by itself after its
       flush, so ``STATUS`` shows it within 12 ``pclk`` cycles after
       ``rst_n`` rises. The NPU must restart the frame from its first beat.
   * - ``presetn`` alone
     - Every APB register returns to its reset value, and so does the
       committed configuration, which is then illegal until the next commit.
       A running frame goes on with the copy that it took at its start. A
       copy request counts as raised before the reset if the APB side sees
       it no later than the ``pclk`` edge at which its synchronized reset
       takes effect (two or three edges after ``presetn`` falls). Such a
       request is answered with the set committed before the reset, so a
       frame that was starting then runs with that set. A later request
       meets the reset set, so the copy fails with ``CFG_ERROR``, and the
       frame runs with the next set that is committed.
       The status registers read their reset values until the next status
       transfer after the reset.
   * - both
     - Both of the above.

The two crossings between the domains keep their data in flops without a
reset, so a reset of one side never changes data that the other side is
loading. After a reset of the side that owns a crossing's holding flops,
that side does not load them again until it has seen the other side idle
(details in the specification, section "Clock-domain crossings").

APB registers
-------------

APB transfers take no wait states outside reset. ``apb_prdata`` is valid in
the access phase. A write to a read-only or unmapped address, or a read of
an unmapped address, completes with ``apb_pslverr`` high and changes
nothing; such a read returns 0. Unused bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 12 8 12 59

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4B410100
     - Design identifier
   * - 0x004
     - ``CTRL``
     - WO
     - 0
     - [0] ``COMMIT``: writing 1 copies all shadow registers below into the
       committed set in one cycle. Reads return 0.
   * - 0x008
     - ``TOKENS``
     - RW
     - 0
     - [6:0] ``TEMPLATE`` (T), [23:16] ``SEARCH`` (S)
   * - 0x00C
     - ``LAYERS``
     - RW
     - 0
     - [3:0] ``COUNT`` (L), [27:16] ``RANK``: bit i makes layer i a ranking
       layer
   * - 0x010
     - ``CENTER``
     - RW
     - 0
     - [5:0] ``CENTER`` (c), the template center query
   * - 0x014
     - ``SCALE``
     - RW
     - 0
     - [3:0] ``SCORE_SHIFT``, [15:8] ``OUT_SCALE`` (16 is a gain of one)
   * - 0x018
     - ``RATIO0``
     - RW
     - 0
     - Keep ratios of layers 0 to 3, layer i in bits [8i+7:8i]
   * - 0x01C
     - ``RATIO1``
     - RW
     - 0
     - Keep ratios of layers 4 to 7
   * - 0x020
     - ``RATIO2``
     - RW
     - 0
     - Keep ratios of layers 8 to 11
   * - 0x040
     - ``STATUS``
     - RO
     - 0
     - [0] ``BUSY``, [1] ``CFG_ERROR``, [7:4] ``LAYER``, [15:8] ``FRAMES``
   * - 0x044
     - ``QLAT``
     - RO
     - 0
     - Worst Q-read latency of the current or last frame, in cycles, tile h
       in bits [4h+3:4h]
   * - 0x080 to 0x098
     - ``LIVE0`` to ``LIVE6``
     - RO
     - 0
     - Live mask, token 32i+j in bit j of ``LIVEi``

Shadow registers read back what was written, not the committed set.

The core takes a copy of the committed set at each frame start and checks
it. A copy passes when ``1 <= T+S``, ``T <= 64``, ``S <= 144``,
``c < T`` and ``1 <= L <= 12``. A copy that fails sets ``CFG_ERROR``; the
next copy that passes clears it. A commit during a frame changes only the
committed set: the running frame keeps its copy, and the next frame takes
the new set.

The core publishes a status snapshot at each layer start, at each frame end
and after each failed copy (``BUSY`` 0, ``CFG_ERROR`` 1, the other fields
not specified). ``BUSY`` is high from the start of layer 0 to the frame end.
``LAYER`` is the index of the running layer, or of the last layer after the
frame ends. ``FRAMES`` counts finished frames since the core reset, modulo
256. ``LIVE`` holds the layer mask of the running layer; after the frame
ends it holds the mask that the last layer's ranking left, or the last layer
mask if that layer did not rank. ``QLAT`` holds, for each tile, the worst
latency of any Q read of the frame, from the edge that raises the tile's
read request to the edge that captures the row in the tile, saturated at 15;
it is cleared at frame start. A snapshot reaches the APB side within about
six ``pclk`` cycles; when the core publishes again before the last transfer
has finished, the newer snapshot follows it, and older ones may be skipped.

Tile ports
----------

``head_tile`` has every signal port on its north edge. Every output comes
from a flop and every input goes to a flop inside the tile, except
``rst_n``, which drives a local reset flop, ``scan_en``, and ``out_ready``,
which reaches the output register's load enable through one gate. Tile ``h``
(instance ``u_tileh``) serves head ``h``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronized core reset, active low, synchronous
   * - ``in_valid``
     - in
     - 1
     - A row on ``in_data`` this cycle; never refused
   * - ``in_kind``
     - in
     - 2
     - 0: K row, 1: V row, 2: Q row returned for the last read request
   * - ``in_token``
     - in
     - 8
     - Token index of the row
   * - ``in_data``
     - in
     - 256
     - The row
   * - ``qrd_valid``
     - out
     - 1
     - One-cycle Q read request
   * - ``qrd_token``
     - out
     - 8
     - Token whose Q row of this tile's head is read
   * - ``out_valid``
     - out
     - 1
     - Output row write request
   * - ``out_token``
     - out
     - 8
     - Token of the output row
   * - ``out_data``
     - out
     - 256
     - Output row
   * - ``out_ready``
     - in
     - 1
     - The hub takes the output row
   * - ``live_valid``
     - in
     - 1
     - A word of the layer mask this cycle
   * - ``live_word``
     - in
     - 4
     - Word index, 0 to 12
   * - ``live_bits``
     - in
     - 16
     - Mask bits of tokens 16w to 16w+15
   * - ``ctl_layer_start``
     - in
     - 1
     - One-cycle pulse: a layer starts
   * - ``ctl_first``
     - in
     - 1
     - The layer is the first of its frame
   * - ``ctl_rank``
     - in
     - 1
     - The layer ranks
   * - ``ctl_center``
     - in
     - 6
     - Center query c
   * - ``ctl_score_shift``
     - in
     - 4
     - Score shift
   * - ``ctl_out_scale``
     - in
     - 8
     - Output scale
   * - ``ctl_qcount``
     - in
     - 8
     - Number of live tokens whose four Q rows are written, 0 to 208
   * - ``ctl_sync_req``
     - out
     - 1
     - Ready to start the pass slot of the center's value pass
   * - ``ctl_sync_go``
     - in
     - 1
     - One-cycle pulse: all four tiles start that slot
   * - ``ctl_done``
     - out
     - 1
     - Every live query of the layer is finished and written
   * - ``ctl_qlat``
     - out
     - 4
     - Worst Q-read latency since the frame's first layer start
   * - ``prob_valid``
     - out
     - 1
     - An exp value of the center query on ``prob_exp``
   * - ``prob_token``
     - out
     - 8
     - Key token of that exp value
   * - ``prob_exp``
     - out
     - 8
     - Exp value E(c, k)
   * - ``prob_recip_valid``
     - out
     - 1
     - The center query's reciprocal on ``prob_recip``
   * - ``prob_recip``
     - out
     - 17
     - Reciprocal of the center query's exp sum
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs

Tile protocol
~~~~~~~~~~~~~

Layer start. The layer controller sends the 13 words of the layer mask on
``live_`` (one word a cycle, in any order), and then pulses
``ctl_layer_start`` at least one cycle after the last word. ``ctl_first``,
``ctl_rank``, ``ctl_center``, ``ctl_score_shift`` and ``ctl_out_scale`` are
stable from the first mask word until the tile raises ``ctl_done``.
``ctl_layer_start`` clears ``ctl_done`` and the tile's query position, and
also ``ctl_qlat`` when ``ctl_first`` is high. ``ctl_qcount`` is 0 at the
pulse and only counts up during the layer.

K and V rows. In the K/V phase the hub forwards each K or V row of this
tile's head with ``in_kind`` 0 or 1 and the token index. The tile writes it
into its key or value bank at the token's address. Every K and V row of a
layer reaches the tile before ``ctl_qcount`` becomes nonzero.

Queries. The tile takes the live queries in index order. It raises
``qrd_valid`` for the n-th live query only while ``ctl_qcount`` is above n,
and has at most one read outstanding. The row returns on ``in_`` with
``in_kind`` 2 and the token index. After its value pass the tile sends the
output row on ``out_`` and holds ``out_valid``, ``out_token`` and
``out_data`` until ``out_ready`` is high at an edge. Output rows leave in
query order. When the last live query's output row has been taken, the
tile raises ``ctl_done`` and holds it until the next ``ctl_layer_start``.

Ranking layers. In a layer with ``ctl_rank`` high, the tile raises
``ctl_sync_req`` when it is ready to start the pass slot that holds the
value pass of the center query, and waits for ``ctl_sync_go``. The hub
pulses ``ctl_sync_go`` to all four tiles in the same cycle once all four
requests are high, so the four tiles run that value pass in lockstep.
During it the tile pulses ``prob_valid`` once for each live key k, in index
order, with ``prob_token`` k and ``prob_exp`` E(c, k), and after it pulses
``prob_recip_valid`` once with the reciprocal of the sum of those values.
The pulses of the four tiles for one key fall in the same cycle.

Query store
-----------

Q row (t, h) lies in bank (t + h) mod 4 at address 4 x (t div 4) + h, and
its output row is written over it. Each bank is single-ported and serves
one access a cycle. Writes share one write bus for the whole store, which
takes tile output rows (lower tile first) ahead of ingress Q rows, one row
at a time. At a bank, tile Q reads go first (lower tile first), then the
write on the bus, then egress reads. A request that loses waits in its
request register and keeps its place.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that can meet
     - Outcome
   * - Two masters at one bank, different addresses
     - Served in the priority order above, one a cycle. The order between
       them is otherwise free.
   * - Two writes in the same cycle, any banks
     - Served one at a time over the write bus, tile rows before ingress
       rows.
   * - Tile h's Q read and tile h's output write of the same row
     - Cannot meet: the tile writes a row only after it has read it and
       finished its passes.
   * - Ingress Q write and a tile Q read of the same row
     - Cannot meet: the tile reads query n only once ``ctl_qcount`` counts
       its four rows as written.
   * - Egress read and a tile output write of the same row
     - Cannot meet: egress reads a token only after all four tiles have
       had its output rows taken by the bank.
   * - Ingress writes of a new layer and any access of the old one
     - Cannot meet: the layer barrier holds ingress until the old layer is
       finished.
   * - Ranker and egress
     - Egress waits for the next mask before its first search token of a
       ranking layer; the ranker never waits for egress.
   * - A commit during a frame
     - The frame keeps its copy; the next frame takes the new set.
   * - A commit and a copy request in the same ``pclk`` cycle
     - The copy takes the set as it was before the commit.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Budget at the slow corner, from the mean clock arrival
   * - ``npu_in_data``, ``npu_in_valid``
     - input delay 455 ps
   * - ``npu_in_ready``
     - output delay 455 ps
   * - ``npu_out_*`` outputs
     - output delay 410 ps
   * - ``npu_out_ready``
     - input delay 410 ps
   * - ``apb_*``
     - input and output delay 4 ns on ``pclk``

Every NPU port is registered at the west edge. ``npu_in_ready``,
``npu_out_valid``, ``npu_out_data``, ``npu_out_token`` and ``npu_out_head``
come from flops (the two handshake outputs through one AND gate with the
``rst_n`` port), and ``npu_out_ready`` loads one flop.
