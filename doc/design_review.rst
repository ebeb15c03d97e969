Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and worked concrete cases through it. A second reading of the plan
added cases 10 to 14. Each row gives the failing case, its severity, the
fix that the specification carries, and the test or run that covers it.
"Bench" names a run of the top-level testbench. Every bench run named here
exists and passes on the RTL. Cases 23 to 29 come from a review of the
compact top outline by a reviewer who had only the requirements and the
specification, and cases 30 to 41 from a review of the section on spare
cells and metal-only changes by a reviewer who had the same two documents,
before the first layout with spares.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Ranking layer with center c = 27. Running c first and then every
       survivor in index order takes query 27 twice, the second time from
       its own output row.
     - high
     - No special order. Every layer walks every live query once, in index
       order, and the exp values ride on c's ordinary value pass.
     - Bench ``center`` (c = 0, a middle index, 63)
   * - 2
     - A 208-token ranking layer at ratio 255 took 89,268 to 90,474 cycles
       with its own probability pass and selection, over the 90,000 limit.
     - high
     - The ranking layer keeps the plain layer's slots. The ranker stores
       exp values during c's value pass and must finish within 5,000 cycles
       of the last reciprocal; only egress waits for it.
     - Bench ``workload`` (plain and ratio-255 layers, ``layer_cycles``)
   * - 3
     - Ratio 179 keeps 101 of 144 search tokens. Ingress still mapped the
       next layer's arrivals onto the all-ones mask, so token 70's rows
       landed at index 64.
     - high
     - A layer mask and a next mask. Ingress, tiles and egress switch to the
       next mask only at the next layer start.
     - Bench ``workload`` (the layer after a dropping ranking layer)
   * - 4
     - The NPU sends Q of tokens 0 and 1 and pauses 2,000 cycles. The tiles
       prefetch token 2 and read a stale row.
     - high
     - Ingress counts tokens whose four Q rows are written, and a tile
       reads query n only while the count is above n.
     - Bench ``qgaps``
   * - 5
     - With bank = t mod 4 the four heads of one token share a single-port
       bank, costing three tiles 7 to 9 cycles per query and up to 624
       cycles a layer.
     - medium
     - Row (t, h) in bank (t + h) mod 4 at address 4 x (t div 4) + h.
     - Bench ``latency`` (``bank_latency_cycles``) and ``workload``
   * - 6
     - ``rst_n`` falls in mid-traffic. The synchronized reset reaches the
       ready flop two or three edges later, and up to three beats are taken
       and lost. Likewise ``npu_out_valid`` and ``apb_pready``.
     - high
     - The handshake outputs and the ingress accept term are also gated by
       the raw reset port, on a path with its own timing bound.
     - Bench ``reset_core`` and ``reset_apb`` (checks on every handshake
       while a reset is low, and an access right after it)
   * - 7
     - A core reset clears the status holding flops while the APB side is
       loading them, giving a mix of old bits and zeros.
     - medium
     - Holding flops of both crossings have no reset; only request and
       acknowledge do. Case 13 completes this fix.
     - Bench ``status_reset``
   * - 8
     - Software writes the template count and then the center in two
       transfers, and the frame-start copy falls between them. Zero token
       counts deadlock the layer barrier.
     - medium
     - Shadow registers with a commit, and a checked copy (at least one
       token, c below T, 1 to 12 layers) refused with an error status.
     - Bench ``commit``
   * - 9
     - About 503 um of trunk to tile 0. The planned 300 ps to the tile pin,
       250 ps inside and a 20 ps pin mismatch give 598.5 ps after the 5%
       derate, over 595, and OCV on unshared branches takes 44 ps of skew.
     - medium
     - 285 ps to the latest tile pin and 240 ps inside it at nominal, 25 ps
       tile skew, 10 ps between tile pins, trunk and branches on M6 and M7
       at double width and spacing.
     - Flat insertion and skew script and the tile clock script (after
       clock tree synthesis)
   * - 10
     - Ranking at ratio 128 with the highest survivor at 150. Egress sends
       its last beat with 57 queries still to compute, the barrier opens,
       and new K/V rows overwrite banks that the tiles still read.
     - high
     - The barrier also waits for every tile's ``ctl_done`` and for the
       ranker's next mask.
     - Bench ``rank_barrier``
   * - 11
     - Frame start was undefined. A core that copies the configuration as
       soon as it is idle runs a frame committed afterwards with the old
       token counts and hangs.
     - medium
     - A frame starts when ``npu_in_valid`` is seen while idle, and ready
       stays low until a copy requested after that point has passed.
     - Bench ``commit`` (commit between frames with new counts)
   * - 12
     - The value-pass lag makes the last score read of query i meet the
       first score write of query i+2 on one single-port macro when a Q
       row comes one cycle late.
     - high
     - Score writes take the first and reads the second phase of each key
       step, slots start on one phase, and a slot lasts at least 12 cycles.
     - Bench ``qgaps`` (gaps of 1, 2 and 3 cycles) and ``backpressure``,
       with the tile's assertion that the score macro never sees a read
       and a write in one cycle
   * - 13
     - A core reset cuts the status handshake short after the APB side has
       seen the request. The core looks idle again and reloads the holding
       flops while the APB side loads them.
     - medium
     - After a reset, the side that owns a crossing's holding flops loads
       them again only after a full round trip (``st_flush`` for status, a
       discarded first copy for configuration, and the APB side's rule
       after ``presetn``). A two-clock simulation showed the two sides
       slipping one handshake apart for resets shorter than about 22
       ``clk`` cycles, so each reset port must stay low for four ``pclk``
       periods.
     - Bench ``status_reset`` (resets at many handshake phases) and the
       crossing's own two-clock simulation
   * - 14
     - The top's drop analysis sees each tile only as a hard block, so 96 mW
       of tile SRAM power could be missing from the top grid's load.
     - medium
     - Each tile draws its own run's power through its M7 pins in the
       top's analysis, which is the sign-off command's rule for a hardened
       block; the top's report must show a total that includes the tiles.
     - Top sign-off ``ir`` (power figure checked against the sum of the
       levels)
   * - --
     - A per-slot bubble of three cycles for the final maximum, giving
       90,055 cycles.
     - none
     - Not adopted: the value pass trails the score pass by a fixed lag
       inside the next slot, so the lag is paid once per layer.
     - Bench ``workload`` (``layer_cycles``)

Top floorplan at 1.4:1
----------------------

The 1.4:1 floorplan (west strip, store along the north edge) was reviewed
by reading, with the requirements and the specification only, before its
first run, when its hub was 160 um deep. The reviewer worked the area and
pin counts per edge, the Q read from the farthest bank to the farthest
tile, the clock trunk to the farthest tile and the drop with the new pad
count. The cases that showed a fault:

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 15
     - The clock plan's 240 ps to the tile's latest sink against its
       186.5 ps mean implies at least 53.5 ps of spread inside the tile,
       and 108.5 ps of skew in all.
     - high
     - The plan now takes the routed tile's own figures (run T5: mean
       158.1 ps, skew 19.9 ps; release run T7: mean 182.9 ps), and the top
       balances to the measured mean, again on its first global route.
     - Flat clock script on the final layouts of S4 and T5 (110.0 ps, over
       the limit), of release 1.0 (95.1 ps) and of release 1.1 (85.5 ps)
   * - 16
     - The sixth Q-read stage was given to a 200 um leg that missed by
       182 ps, which distance alone cannot explain.
     - medium
     - The unsupported distance is gone from the specification; the stage
       count is checked by the bench and the legs by timing.
     - Bench ``latency`` (6 cycles); sign-off S4 setup
   * - 17
     - The half-period tile budget assumed every hub register within 60 um
       of the tile, which ``qrd_`` (to the request register at the bank)
       breaks.
     - low
     - Each tile port group has a budget derived from the routed top.
     - Tile-budget check on S4 and T5
   * - 18
     - The named longest Q-read leg was not the longest (bank 0 to tile 3
       is), and the traffic weighting given for the store's place does not
       give it.
     - low
     - The specification names the bank 0 to tile 3 legs and gives the
       place by the longest legs.
     - Sign-off S4 setup
   * - 19
     - Seven bump rows fit on 348.6 um, not six.
     - low
     - None for the count: the model takes the height over the pitch,
       rounded down, which is the count that falls on the block at any
       offset of the SoC's array. The specification now says so. (The
       final die, 378.5 um high, has seven rows.)
     - Sign-off S4 ``ir``
   * - 20
     - The trunk of 533 um was still planned at 285 ps, for 500 um.
     - low
     - The plan scales the trunk to its length (560 um and 320 ps for the
       final die).
     - Flat clock script on S4 and T5
   * - 21
     - The tile die is not its core plus 1.08 um margins.
     - low
     - The core is snapped to the sites and rows inside the die; the
       specification says the margins are at least 1.08 um.
     - Floorplan check, T5
   * - 22
     - 1.6 times 45 um is 72 um, not 74 um.
     - low
     - The derivation was redone; the final depth rests on the runs.
     - Runs F1 to F27
   * - 23
     - Compact top, hub 159.8 um: the densest 20 um squares of R12 (61 to
       63% of the tracks) get 68.8 um of open depth for 99.0 um, which
       gives 116 to 120% of the router's capacity.
     - high
     - No fix within 170,000 um2. The best global routes at 159.8, 165.2
       and 170.1 um ended 5, 3 and 4 tracks over the adjusted capacity, in the
       rows between the store and the tiles, at the columns of the M5
       straps. Release 1.1's outline stays the default.
     - Runs K1 to K15
   * - 24
     - Compact top: 6 bump rows and 19 columns give 60 VDD and 54 VSS pads
       for the same current; scaled by pads, release 1.1's drop becomes
       2.03% and 1.92% against the 2.0% share.
     - high
     - A hub of 161.7 um or more gives seven rows (70 pads a rail on the
       170.1 um hub). No compact layout was routed, so the drop was not
       measured.
     - None; the ``ir`` check needs a routed top
   * - 25
     - Compact top: the trunk to tile 0's pin is 533 um, not 525 um; with
       the tile's 252 ps the insertion is 571.9 ps against 595 ps.
     - low
     - The specification gives 533 um (563 um on the wide die by the same
       method).
     - None; the flat clock script needs a routed top
   * - 26
     - The Q-read section put tile 3's forward register below bank 0, but
       the floorplan puts it under pair 3, so the legs could not be
       checked.
     - low
     - The specification now places it under pair 3 and gives the length
       of each leg on both outlines.
     - Sign-off S6 and flat timing (wide outline)
   * - 27
     - The ``qrd_`` leg keeps 61.9 ps of margin and crosses the densest
       squares of case 23.
     - medium
     - None needed on the wide outline. The compact outline was not
       routed, so the leg was not timed there.
     - Tile budgets on S6
   * - 28
     - The depth of 159.8 um rests on an area goal, 1.7 um short of a
       seventh bump row, not on the routing or the drop.
     - medium
     - The second and third outlines (165.2 and 170.1 um) were taken for
       seven bump rows and for depth. Neither closed (case 23).
     - Runs K6 to K15
   * - 29
     - Compact top: the two 20 um register bands leave 28.8 um between them
       for the bank selects and the repair buffers.
     - medium
     - Band depths of 14 um were tried (K2, K3) and did not remove the
       overflow. The write bus register, which had settled between the
       bands, was moved into the bands of pairs 1 and 2 (K8).
     - Runs K2, K3, K8
   * - 30
     - A fix in the APB read path at the top (a changed ID bit, a status
       bit added to a read): the specification placed no APB logic, so the
       nearest cluster and the wire could not be worked out. The reviewer
       expected more than 1.3 ns of slack on ``pclk``.
     - medium
     - The trial change at the top is this fix. The stage found the
       changed endpoints and the spares by itself, and the record gives
       the clusters, the wire and the slack.
     - Trial X2
   * - 31
     - A fix in the tile's key-step control: one cluster holds a delayed
       condition (a flop and two gates) within 25 um, about 48 um of wire
       and 700 ps of slack. A one-cycle delay of a slot condition would
       move slot starts off the even phase, and a change at ``start``
       rebuilds every register behind it.
     - medium
     - The trial change in the tile delays the layer's done flag, which
       keeps the phase, and changes the age counter's constant. A change
       at ``start`` first stopped the stage with its list of lacking
       spares, since the patch was built per endpoint; the stage now drives
       the internal net where such a change enters, and the age limit
       change took 2 spares.
     - Trials X1 and X3
   * - 32
     - Spare flops clocked from the start: the choice is sound, but the
       stated cost rested on an area estimate, not on the rule.
     - medium
     - The specification gives the counts that the placed levels have
       (42 spare flops in the tile, 110 at the top with 12 on ``pclk``),
       and the flat clock figures include them. The candidate's flat skew
       came to 104.5 ps against 100 ps, from the tile's clock root and the
       hub's balance, not from the spare flops; with the tile's clock input
       buffer and the trim after detailed routing release 1.2 has 80.3 ps
       (record "Release 1.2").
     - Runs T11 and S9 (failed), T15 and S12, flat clock script
   * - 33
     - Clusters moved off a macro would land on its pin face and in the
       store's channels.
     - medium
     - Grid points over a macro are dropped, not moved. The gap pass puts
       clusters in the channels only where logic already stands and no
       cluster is within four fifths of the reach.
     - Runs T10 and R13, reach script
   * - 34
     - The drop with spares: tied gates and idle flops add at most about
       0.01 points.
     - low
     - None needed.
     - Runs T11 and S9
   * - 35
     - Used spares keep the ``spare_*`` name, so an equivalence check that
       removed spares by name would lose the fix, and a waiver by name
       would hide a fault on a used spare.
     - high
     - The equivalence check sets aside only free spares. Sign-off needed
       no waiver for the spares at all, and its ``rtl`` and ``equiv``
       checks prove the used ones.
     - Trials X1 and X2
   * - 36
     - A spare clock gate cannot be used without a change to the clock
       tree, and there was no spare for a recirculating select.
     - medium
     - The clock gate was replaced by an AO22.
     - Runs T10 and R13
   * - 37
     - The reach was measured straight, while wire runs Manhattan, and only
       on the routed DEF.
     - medium
     - The specification keeps the straight measure and says that a wire
       runs up to 1.41 times as far. The reach script runs on the placed
       and the routed DEF of both levels.
     - Reach script on T10, R13, T11 and S9
   * - 38
     - At the top's first global placement the ports are not placed, so a
       grid rule based on it leaves the port logic uncovered.
     - medium
     - Found in the first top layout with spares (1,569 cells beyond
       reach). The top inserts its clusters after the second global
       placement, and ports count as cells for the grid rule.
     - Record "Spare cells", run R13
   * - 39
     - Full resynthesis can restructure logic far from the change, and a
       simulation partner can be false.
     - medium
     - Synthesis of an unchanged RTL gives the same netlist, and the
       extraction against the release reports no changed endpoint. A
       false partner would fail the equivalence step.
     - Trials X1 and X2
   * - 40
     - A change in the tile changes all four copies at the top, and the
       stage signed off only the tile.
     - high
     - The specification requires the top's sign-off with the new tile
       views and the flat checks after a tile change. ``make
       eco-top-head_tile`` writes the changed tile's views, merges its GDS
       into the released top without a change of the top's own layout,
       and signs the top off with its own output folder. Trial X3's tile
       gave SIGNOFF PASS at the top (``levels`` on X3's own run), and the
       flat timing, flat clock and tile budgets passed on it.
     - Trial X3 and run S11 (``runs/eco_trials.rst``)
   * - 41
     - "Base layers" for ASAP7 needed a list of layers, and antenna repair
       would add diodes.
     - medium
     - The base-layer check compares every layer drawn inside the cells
       and macros except the metals and vias from M1 up. The stage adds
       no diode, and the kit has no antenna rules in sign-off.
     - Trials X1 and X2

Cases that showed no fault: the outline is 1.4:1 on the site grid; the
channels are 10 um; the west edge holds 527 NPU ports and ``rst_n`` against
several thousand M4 tracks and the north edge 118 APB and scan ports; every
Q-read leg is under 410 ps by estimate against 882 ps; the clock insertion
plan stays within 595 ps; and the ranking macro's own straps address the
cause of the earlier drop.

Aligned top outline
-------------------

The aligned outline (each pair of the store over its own tile, the
159.8 um hub) was reviewed from the requirements, the specification and
the floorplan note only, by a reviewer who had no part in it, after its
first routed layout (R16). Where the documents lacked a figure, the
reviewer stated an assumption.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 42
     - Worst north-south cut at x = 230 um, across pair 1's macros: the
       model's wires fill 94% of M2 and 95% of M4 after the router's
       reserve, and M4's count takes every track over the depth, with no
       loss to the M5 straps' vias.
     - medium
     - The router's own count there is 2,485 wires, 59% of the three
       layers after the reserve. Its final global route ends 6 tracks over
       the adjusted capacity on 6 edges, in the M5 strap columns and at
       the pin edges, none over the free tracks, and detailed routing ends
       with no violation.
     - R16, record "Hub arrangement"
   * - 43
     - The documents gave the longest bank-to-tile leg as about 270 um,
       where three tile pitches make it 320 um between the bands' middles
       (up to 417 um bit to bit).
     - low
     - Both documents give 320 um between the bands and 254 to 266 um
       between the registers' middles in R16. Each leg is a stage of its
       own; the top's setup slack and the flat timing pass.
     - S14 ``slack``, flat timing on R16
   * - 44
     - NPU port budgets with the new places: about 65 um from the pins to
       the landing registers and 70 um from the egress output register to
       the pins.
     - none
     - Holds by estimate with over 150 ps of margin, and the sign-off's
       port timing passes.
     - S14 ``slack``
   * - 45
     - Clock trunk to tile 0's pin, about 530 um: 571 ps against 595 ps
       with the tile's budget of 240 ps, 24 ps of margin.
     - medium
     - The flat clock of R17 gives 501.0 ps latest and 86.5 ps skew
       (release 1.2: 487.9 ps and 80.3 ps).
     - Flat clock check on R17
   * - 46
     - The bump array falls from 77 and 70 pads to 60 and 54, 8 to 9%
       fewer per area, and the note claimed the same density. Each pad
       carries 28 to 30% more, and the only estimate given, 2.03% on VDD
       by the pads alone, missed the 2.0% share.
     - high
     - The claim is corrected. Over the tile row the same 27 VDD and 24
       VSS pads remain, and the measured top drop is 1.58% on VDD and
       1.59% on VSS, 2.38% and 2.48% with the tile's.
     - S14 and S15 ``ir``
   * - 47
     - Spare reach: several places east of pair 3, at pair 2's east face,
       between the ranking macro and pair 0 and in the west strip rely on
       the second pass.
     - low
     - The reach check passed on R16, but the top's trial change found too
       few spares near the APB registers there. The aligned top's grid is
       now 40 um: 47 clusters, 2.30% of the placed cells, the farthest cell
       40.0 um from a cluster, and the trial maps onto 35 spares.
     - Spare reach and the top's trial change on R17
   * - 48
     - The specification contradicted itself: the power grid, clock and
       Q-read sections kept release 1.2's figures, the Egress section put
       the return register at the west edge, and the note's figures table
       was release 1.2's.
     - medium
     - Those sections now give the aligned die's figures, with release
       1.2's beside them where they are compared.
     - ``doc/spec.rst``, ``doc/floorplan.rst``
   * - 49
     - The tile port budgets were not derived again on the new floorplan;
       ``qrd_`` runs about 320 um east to west from tile 3 to bank 0.
     - medium
     - The tile budget check on the routed top passes every group;
       the least margin is ``rst_``'s, 56.7 ps, and ``qrd_`` keeps 80.9
       ps (release 1.2: least 61.0 ps, ``qrd_``).
     - Tile budgets on R17
   * - 50
     - An integrator needs the pin order, the bump places and the macros'
       halos, and which outline the hand-off's LEF holds.
     - medium
     - The hand-off carries the pin order and the LEF of the released
       outline; the integration notes give the outline and the pads, and
       the sign-off configuration lists every feed point. The halos are
       2 um.
     - ``doc/integration.rst``, ``doc/pin_order_kriens_attn.csv``
