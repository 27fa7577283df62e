Tarim-WSE protocol models
=========================

The slot and credit protocol of Tarim-WSE is checked in two Murphi models in
``model/murphi``. ``wse_messages.m`` follows tiles, credits and grants between
the stacks and the block as whole messages. ``wse_slot_pipeline.m`` follows
one slice's ``wse_slot_ctrl`` and ``wse_rob`` cycle by cycle. Both are built
at two stacks and three slots per slice, the smallest size at which the two
stacks' tiles meet on one slice and a slot must be reused. Slot k belongs to
stack k mod 2, so stack 0 owns slots 0 and 2 and stack 1 owns slot 1.

The checker is Rumur. It turns a model into a C program that visits every
reachable state and stops at the first failed property with a trace of the
rules that led there.

Running the models
------------------

You need the Debian package ``rumur``. ``make model`` (or
``make -f model/murphi/model.mk model`` from the top of the checkout)
generates each checker, compiles it with ``-std=c11 -O2 -mcx16`` and runs it
on four threads (``MODEL_THREADS``). Checkers, their C code and their logs go to
``build/murphi``. A model passes when its checker reports no error within
300 s (``MODEL_TIMEOUT``). A run that is still going then fails. The target
is not part of CI.

Each model has a constant ``FAULT``, which is 0 in the committed file. The
command below runs a copy in which one rule is replaced by a known-bad one,
and passes only if the checker finds a counterexample. Run it after you
change a model to see that its checks still catch something.

.. code-block:: sh

   make model-fault FAULT_MODEL=wse_slot_pipeline FAULT=1

Message model
-------------

The host starts a job of one to three tiles per slice. A generator queues the
job's tiles at the stacks in one global order in which each slice's numbers
increase, so each stack's queue keeps that order (*Tarim-WSE specification*,
section Job order). A stack sends the tile at the front of its queue on any
credit it holds for that tile's slice. Each stack's link is an in-order queue
with any delay. The top discards a tile while no job runs and otherwise writes
it into its slot. A slice starts the tile that matches its head and later
releases the slot, which returns the credit to the slot's owner. The host may
abort or reset the core once in a job, or twice in a job of one tile per
slice. After either one, the credit manager grants every slot again with
``d2dp_crd_init``, one slot of each slice per step, through an in-order queue
to each stack. An abort write while ``STATUS.ABORTING`` is high has no effect,
and an abort during the grants after a reset stops them and grants every slot
again, as *Tarim-WSE specification*, section Abort, states.

.. list-table::
   :header-rows: 1

   * - check
     - failure that it reports
   * - slot ownership
     - a tile accepted in a slot of another stack (``SLOT_OWNER``) or in a
       held slot (``SLOT_HELD``)
   * - sequence
     - a tile below the head (``SEQ_BELOW``) or a number held twice
       (``SEQ_DUP``)
   * - data
     - a tile of an earlier job accepted into a job
   * - credits
     - a credit returned to a stack that holds it, or a slot whose credit is not
       in exactly one place (stack, link or held slot) once the grants have
       reached the stacks and no abort is pending
   * - grants
     - a release that reaches the credit manager during the grants
   * - deadlock
     - a state from which the running job can no longer complete, or a state
       with no move at all

The model takes these rules for the stacks and the host, which the block
relies on but does not enforce:

* A stack sends only on a credit it holds, in the order of its queue.
* A stack takes an init grant as a new count for that slot, whatever it held.
* A stack takes its first init grant after an abort or reset as the end of its
  job, and drops the job's unsent tiles.
* The host starts a job only when every link is empty and every init grant has
  reached its stack.

The model leaves out beats and framing (``FRAMING``, cut tiles,
``SLOT_RANGE``), tile drops and the errors that lead to them, row and column
blocks, activations and results, and all timing. A normal credit reaches its
stack at the release. That is exact only because the real credit path is a
fixed pipeline that keeps credits and grants in order. A second abort or reset
during a recovery is checked only for jobs of one tile per slice. At three
tiles it ran past the time limit, and at two it took 181 s, too close to the
limit on a shared machine. The failing case of DR-01 needs four tiles on one
slice, so this model shows that the global order is enough at its size but
cannot replay that deadlock without it.

Pipeline model
--------------

The model keeps the tables of ``wse_slot_ctrl`` and ``wse_rob``. Each slot
entry is held from beat 0, written once beat 3 has put both scale words in
the ROB, and valid after the last beat, and it holds its sequence number.
Each bank group holds a slot's scale word and every other row, and makes one
access per cycle. A write always wins, and a row read that loses waits a
cycle. Every cycle the slots whose scale words are written are compared with
the head into a registered next vector. The next tile's scale words are read
in cycles in which their group is free. A tile starts, with its row 0 read,
once start rules 1 to 4 of *Tarim-WSE specification*, section Head, start and
release, hold. A start moves one cycle later when it meets a write to bank
group 0. Rules 3 and 4 are inputs chosen freely each cycle. The slot is
released and cleared in the cycle after its last row read issues. The credit
manager takes the release a cycle later and the stack's pins show the credit
in the cycle after that. Beat 0 of a new tile in that slot can reach the
slice in the next cycle, sooner than through the real receive path, which
makes the check harder to pass.

At the input at most one beat arrives per cycle. A tile's beats come in
order, with gaps allowed, as the slice port permits. A new tile may begin from
either stack on a credit it holds, and each stack sends its own numbers in
increasing order. A new job starts once the last one has been consumed.

To keep the state space small the model has 8 rows per tile instead of 32 (12
beats), 6 tiles per job (sequence numbers 0 to 5) and 2 column blocks per row
block.

.. list-table::
   :header-rows: 1

   * - check
     - failure that it reports
   * - words written before they are read
     - a row or scale read of a word that this tile has not written, or a row
       read of a tile that is not valid
   * - no overwrite
     - beat 0 into a held slot, or any read that finds another tile's data
   * - start order
     - a start whose tile does not carry the head's number
   * - scales before start
     - a start for which the slot's two scale words were not actually read
   * - release
     - a release that is not exactly one cycle after the last row read
       issues, or that comes before every row is read
   * - bank groups
     - a row read that loses to a write twice in a row
   * - credits
     - a slot whose credit is not in exactly one place (stack, held slot,
       release register, credit manager, stack pins), or a credit returned to
       a stack that holds it
   * - next vector
     - more than one slot matching the head
   * - deadlock
     - a state from which the job can no longer complete

Cover points show that the interesting cases are reached: a row read and a
last row read that wait for a write, scale reads while a tile computes and
before a tile is complete, starts held by either ready input or by a write
to group 0, a start in the cycle after the last row read, tiles ahead of the
head and slots reused within a job. A cover point that is never reached fails
the run.

The model leaves out the abort, reset and job start in mid-traffic, the read
data latency and the registered start terms of the RTL (a scale word counts
as read when its read issues), the row spacing at fewer than 128 lanes, the
switch's arbitration (either stack may begin a tile while the input is idle)
and the drain and activation path behind rules 3 and 4.

Results
-------

Both models pass with Rumur 2025.02.02 on four threads of a shared machine.
Most of each run is the liveness proof. Exploration alone took 16 s and 4 s.
The times vary with the machine's load (106 s and 73 s in an earlier run),
and the state counts do not.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``wse_messages``
     - 2,587,423
     - 11,083,982
     - 102 s
     - no error
   * - ``wse_slot_pipeline``
     - 282,329
     - 2,460,219
     - 54 s
     - no error

The first version of the pipeline model failed. It registered the next vector
every cycle as *Tarim-WSE specification*, section Head, start and release,
states it. In the cycle after a start, the vector still named the tile that
had just started, because the compare had used the old head. The scale
prefetch read that tile's scale word 0 again and marked it as the next tile's.
The model now loads an empty vector in a start cycle (test
``next_after_start``).

The model also shows that with back-to-back beats the last row read of a tile
never loses to a write. A row read that loses once stays out of step with the
writes for the rest of that input tile. Only a gap in the beats can delay the
last read, so a release tied to the planned read instead of the issued one is
seen only with gaps (test ``last_row_gap``).

Every known-bad variant gives a counterexample. With four threads the
failure found first can differ from run to run, and the table gives those
seen.

.. list-table::
   :header-rows: 1

   * - model
     - ``FAULT``
     - rule replaced
     - checker reports
   * - ``wse_messages``
     - 1
     - credit returned when the tile starts
     - one credit per slot fails at the start
   * - ``wse_messages``
     - 2
     - job start while init grants are in flight
     - deadlock, because a late grant ends the new job at both stacks, or a
       stack that still holds the last job's tiles at the start
   * - ``wse_messages``
     - 3
     - stack keeps sending its aborted job's tiles after an init grant
     - one credit per slot fails, because a stale tile spent the granted
       credit
   * - ``wse_slot_pipeline``
     - 1
     - slots compared with head + 1 (DR-05)
     - a tile starts out of sequence order
   * - ``wse_slot_pipeline``
     - 2
     - release when the last row read is first due
     - release before every row was read
   * - ``wse_slot_pipeline``
     - 3
     - next vector keeps its match in a start cycle
     - start before the scale words were read

Rules the models need
---------------------

The models pass only with these rules, which the specification does not yet
state:

1. The next vector never names a tile in the cycle after it starts. The model
   loads an empty vector in a start cycle. The RTL ignores the vector and its
   decode for two cycles after a start, which is the same rule with one more
   register.
2. A stack takes its first init grant after an abort or reset as the end of
   its job. It drops the job's unsent tiles and sends nothing until the next
   job starts. Otherwise a stale tile spends a granted credit, the top
   discards it and returns no credit, and the next job waits for that slot
   forever.
3. The host starts a job only after every init grant has reached its stack,
   not only after the credit manager has issued the last one. Otherwise the
   late grant ends the new job at that stack by rule 2, or the stack still
   holds the tiles of the job before.
4. Normal credits and init grants reach a stack in the order in which they
   were issued, so that an init grant is never followed by an older normal
   credit for the same slot.
5. The slice does not rely on a tile's beats being back to back at its
   input. With a gap the last row read can wait for a write, and the release
   must follow the read that issues, not the one planned.

Directed tests
--------------

Each counterexample is a directed test of the top-level testbench, in its
run ``+test=protocol``. Where a case's own event (a row read, the start of a
tile) cannot be seen at the top's ports, the run checks the nearest
consequence there: ``last_row_gap`` fits the receive latency from
back-to-back tiles and then predicts each credit exactly, and
``first_tile_head`` checks the order of the credits and results, since
nothing at the ports can hold tile 0's start back until tile 1 arrives. Give
neighbouring tiles different scales and rows, so that a tile computed with
another tile's words shows in the results.

``next_after_start``
   1. On one slice, tile 1 is complete in its slot before tile 0 starts.
   2. No beat arrives on that slice in the cycles after tile 0's start, so
      bank group 0 is free.
   3. Expect tile 1 to start only after its own two scale words are read, and
      its rows 0 to 15 to use tile 1's scale word 0.

``last_row_gap``
   1. One slice reads tile 0 while tile 1 arrives on the other stack.
   2. Tile 1's beats have one-cycle gaps, placed so that the write of its
      row 1 (bank group 1) meets tile 0's last row read, which then waits a
      cycle.
   3. Expect ``rel_valid`` one cycle after that read issues, and the credit at
      the stack's pins two cycles later, never earlier. Repeat for each gap
      position around the last row read. This needs a receive path that can
      pass a gap inside a tile.

``scale_after_start``
   1. On slice 1, tile B is complete in its slot when tile A arrives from
      stack 0, and tile C follows A on the same stack with pauses before
      its beats 2, 3 and 4.
   2. The pauses leave bank group 0 free only in the cycle after A's start
      and bank group 1 free once two cycles later. From then on C's writes
      and A's row reads keep both groups busy until A's last row read.
   3. Expect B's rows 0 to 15 to use B's own scale word 0, which can only be
      read after A's reads, and A's credit one cycle later than with A
      alone, because A's row 1 waits for C's beat 3.

``first_tile_head``
   1. After a reset, and again after a job start, tiles 2, 0 and 1 of a slice
      arrive in that order before any of them starts (tile 2 from stack 1,
      tiles 0 and 1 from stack 0).
   2. Expect tile 0 to start first and tiles 1 and 2 to follow in order.
      With the head + 1 compare of DR-05, tile 1 starts first.

``credit_after_release``
   1. One stack sends one tile to an idle slice.
   2. Expect its credit at the stack's pins three edges after the tile's last
      row read, and no credit while the slot holds the tile.

``start_after_grants``
   1. Reset the core and start a job as soon as ``STATUS.GRANTING`` reads
      low.
   2. Expect every init grant to reach its stack before the start, and the
      job to complete. A grant after the start would end the new job at that
      stack.

``init_ends_job``
   1. Start a job in which stack 1 queues two tiles of slice 0 and has sent
      neither.
   2. Reset the core, or abort the job.
   3. Let stack 1 take the init grant of slot 1 of slice 0 while the two
      tiles are still queued.
   4. Expect the stack to drop them and keep the credit, and the next job,
      which needs that slot, to complete.
