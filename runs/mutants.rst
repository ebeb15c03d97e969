Mutant survivors
================

The sign-off command draws 30 mutants over all modules and 20 in control
logic at each level. The whole runs T4 and S3 left seven survivors in the
tile and three in the top. Each was answered with a better test where one
can see it at a port of the top, which is all that the testbench may
observe, and otherwise with the argument below. The arguments come from
reading the RTL; they are not proofs.

Figures are from ``signoff run ... --only lock,design,bench,coverage,mutants``
on commit a9087a4's bench (runs M1 for the tile and M2 for the top, before
the plain 208-token layer was put back into the workload run):

.. list-table::
   :header-rows: 1

   * - Level
     - All draw
     - Control draw
   * - Tile
     - 26 of 30 (bar 26), as before
     - 17 of 20, one more proved equivalent
   * - Top
     - 29 of 30, one set aside (was 28 of 30)
     - 19 of 20, as before

Caught by new checks
--------------------

* Top, all draw, ``u_tile1.u_ctrl.age[2]`` inverted. The slot age counter
  then adds a bubble of one key step in slots whose token count is 0 or 4
  modulo 5. The workload run now checks every layer of more than 40 tokens
  against 8N + 2N(N+1) + 180 cycles (the design takes 148 to 155 cycles
  over 8N + 2N(N+1)), and its 75-token layer fails by 112 cycles under the
  mutant.
* Tile, control draw, bit 7 of ``requested`` stuck at 0. The workload's Q
  hold at the 129th token of the 208-token ranking layer shows wrong rows
  for token 128. The hold rule now applies wherever every live token goes
  out, which holds at ratio 255.

Survivors left
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Mutant
     - Why no top port or register shows it
   * - Tile, ``prob_recip[12]`` and ``prob_exp[1]`` inverted on the hold
       path of their registers
     - The bit toggles only in cycles in which the register is not loaded.
       The hub registers data and valid in the same stage, and the ranker
       stores ``recip`` and the exp values only under their valid pulses, so
       the difference stays at the tile's ports between pulses. The
       interface note promises nothing for those cycles. A tile-level bench
       would see it; there is none.
   * - Tile, clock of the output-row gate inverted
     - Each of the 32 shifts of an output row happens half a cycle early
       with the same data, so ``out_data`` is unchanged at every rising edge,
       and the next row starts shifting at least three cycles after
       ``row_taken``.
   * - Tile, the query and key walkers' ``armed`` set from reset (three
       mutants)
     - Before the first ``layer_start`` the walker may step through stale
       bits, but at the arm both versions load the mask and clear their
       state. No request can issue before that, since the Q count is 0 until
       a started layer writes Q rows, and no key read happens without a
       returned Q row.
   * - Tile, score macro 0 also written while the score pass writes macro 1
     - In that slot the value pass reads each address of macro 0 five cycles
       after its key read, and the extra write lands at eight, so each
       address is read before it is overwritten and not read again. Writes
       and reads take different phases. This rests on the mask staying fixed
       inside a layer, which the top guarantees.
   * - Top, ``u_rank.u_gate_recip`` enable stuck at 1
     - Extra loads of ``recip`` can only come outside the collect state,
       after a core reset, and are overwritten in the next collect state
       before the compute state reads them. Only power changes.
   * - Top, ``apb_pslverr`` reloaded in every cycle with ``psel`` high
     - The reloaded value depends only on ``paddr`` and ``pwrite``, which APB
       holds stable from setup to completion. Only a master that breaks the
       protocol could see it.

The tile's all-draw score stands exactly at its bar.
