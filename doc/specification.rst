Tarim-WSE specification
=======================

Tarim-WSE is the weight-stream reorder and MXFP4 GEMV engine of an LLM decode
chiplet. It takes MXFP4 weight tiles from four die-to-die receive streams,
which arrive out of order, reorders them per slice, multiplies each weight row
by a BF16 activation vector held on the block, and sends FP32 row sums on a
256-bit AXI4-Stream. Two of these engines sit on each decode chiplet.

The block is built in ASAP7 at 1.35 GHz (740 ps) as two levels. The slice
(``wse_slice``) is hardened once and placed four times as ``u_slice0`` to
``u_slice3``. The top (``wse``) holds flit receive, the tile switch, the
credit manager, the activation store, the result assembly and the register
port.

This document gives the behaviour that verification needs. The ports and the
register map are in *Tarim-WSE interface*, the floorplan and clock plan in
*Tarim-WSE physical plan*.

Data formats
------------

Tile
~~~~

A tile is 32 rows by 128 columns of MXFP4: E2M1 elements with one E8M0 scale
for each 32 elements of a row. It arrives on one stack as 36 beats of 512 bits,
and is never interleaved with another tile on that stack. The stack normally
sends the 36 beats back to back, but ``d2dp_rx_valid`` may fall inside a tile,
and the block waits for the rest.

.. list-table::
   :header-rows: 1

   * - beat
     - contents
   * - 0
     - header: bits 1:0 slice, bits 5:2 slot, bits 21:6 row block, bits 37:22
       sequence number, all other bits reserved and ignored
   * - 1
     - reserved header bits, ignored
   * - 2
     - scales of rows 0 to 15 (row r's scale for block j is byte 4r + j)
   * - 3
     - scales of rows 16 to 31 (row r's scale for block j is byte 4(r - 16) + j)
   * - 4 + r
     - row r, r = 0 to 31 (element c is bits 4c+3 to 4c)

``d2dp_rx_first`` is high on beat 0 and low on beats 1 to 35. Block j of a row
is columns 32j to 32j+31.

Activations
~~~~~~~~~~~

An activation vector is up to 8,192 BF16 values, that is 64 column blocks of
128. On ``s_axis_act`` beat i carries activations 16i to 16i+15, activation
16i+k in bits 16k+15 to 16k. Column block b is activations 128b to 128b+127.
Inside the block each slice receives its column blocks as 32 beats of 64 bits,
beat i carrying activations 4i to 4i+3 of the column block.

Results
~~~~~~~

A row block's result is 32 FP32 sums, one for each row of its tiles. On
``m_axis_res`` it is a packet of four beats with ``tid`` the slice and
``tuser`` the row block; beat k holds rows 8k to 8k+7, row 8k+i in bits
32i+31 to 32i, and ``tlast`` is high on beat 3.

Numerics
--------

The datapath is bit-exact with the reference model (``model/wse_model_pkg.sv``).
Every intermediate value below is an integer, and every shift that drops bits
truncates the magnitude (rounds toward zero) before the sign is applied.

Element and activation decode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An E2M1 element (s, e[1:0], m) decodes to a magnitude q in units of one half:
q = m when e = 0, and q = (2 + m) shifted left by e - 1 otherwise. The eight
magnitudes are 0, 1, 2, 3, 4, 6, 8 and 12 (0 to 6.0 in halves). The element
with s = 1 and q = 0 is zero.

A BF16 activation (s, E[7:0], f[6:0]) with E = 0 is zero (subnormals are
flushed). With E = 255 (infinity or NaN) it is special, see below. Otherwise
its significand is g = 128 + f.

Products
~~~~~~~~

Each product has magnitude p = g * q (at most 3,060, 12 bits), sign s_w xor
s_a, and exponent E. Its value is p * 2^(E - 135). A product with p = 0 has
exponent 0 for the next step.

Block sum (first window)
~~~~~~~~~~~~~~~~~~~~~~~~

For each block of 32 products, M is the largest exponent of the 32 products.
Each product is aligned with d = M - E as a = (p * 2^8) >> d, 20 bits, which
is 0 for d of 20 or more. The block sum B is the sum of the 32 signed values
(+a or -a), 26 bits in two's complement. Its value is B * 2^(M - 143). A block
whose products are all zero has B = 0 and M = 0.

Scaling and row sum (second window)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Block j's scale X_j (E8M0, 2^(X - 127)) gives the block exponent
G_j = M_j + X_j (9 bits, at most 508), and the block value B_j * 2^(G_j - 270).
A block with B_j = 0 has G_j = 0 here. With H the largest G_j of the four
blocks, each |B_j| is aligned with d_j = H - G_j as c_j = (|B_j| * 2^4) >> d_j,
29 bits, which is 0 for d_j of 29 or more. The row sum R is the sum of the four
signed values, 32 bits in two's complement, and its value is R * 2^(H - 274).

Conversion to FP32
~~~~~~~~~~~~~~~~~~

R = 0 gives +0.0. Otherwise, with L the position of the leading one of |R|
(0 to 30), the FP32 exponent is e = L + H - 147. The significand is the 24
bits of |R| from its leading one down, filled with zeros where |R| has fewer
bits, and truncated where it has more (round toward zero). A result with e of
0 or less is +0.0 (flush to zero). A result with e of 255 or more is the
largest finite value of its sign (0x7F7FFFFF or 0xFF7FFFFF).

Accumulation
~~~~~~~~~~~~

Each row has an FP32 accumulator. The first tile of a row block adds its row
sum to +0.0, each later tile adds it to the accumulator, and the last tile's
sum is the row's result. The addition is IEEE 754 binary32 addition rounded
toward zero, with these departures: a result below 2^-126 in magnitude is
+0.0, an exact zero result is +0.0, and a result of 2^128 or more in
magnitude is the largest finite value of its sign. Neither operand is ever a
subnormal, an infinity or -0.0.

Special values
~~~~~~~~~~~~~~

A block whose scale is 0xFF, or any of whose 32 activations has E = 255, is a
NaN block, whatever its elements hold. A row with a NaN block has the row sum
0x7FC00000 (the canonical quiet NaN). A NaN operand of the accumulation gives
0x7FC00000, so a NaN stays in the row's accumulator to the end of its row
block. Infinities are never produced.

Slices, slots and sequence
--------------------------

Slot ownership and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has 14 slots, 0 to 13. Slot k of every slice belongs to stack
k mod 4, so stacks 0 and 1 own four slots of each slice and stacks 2 and 3 own
three. A stack may send a tile to (slice, slot) only while it holds that
slot's credit. After ``rst_n`` ends, and after an abort, the credit manager
grants every slot's credit to its owner with ``d2dp_crd_init`` high, one slot
of each slice per cycle, slots in increasing order. A normal credit return has
``d2dp_crd_init`` low.

Job order
~~~~~~~~~

Each job numbers each slice's tiles 0, 1, 2 and so on, at most 65,536 tiles
per slice, with no wrap. The stacks together send every number once. All tiles
of a job follow one global order in which each slice's numbers increase, and
each stack sends its own tiles in that order. Under these rules the block
cannot deadlock. The stacks send a job's tiles only after the job has started,
and the host starts a job only after every stack has confirmed that no tile of
an earlier job is still on its link and that it has received every grant of
the last reset or abort. A stack takes the first grant with
``d2dp_crd_init`` after a reset or an abort as the end of its job: it drops
the job's unsent tiles and sends nothing until the next job starts. Credits
and grants reach a stack in the order in which the block returned them.

Tile acceptance
~~~~~~~~~~~~~~~

The top reads beat 0 of each tile and drops the tile whose slot is 14 or 15
(error ``SLOT_RANGE``) or whose slot its stack does not own (error
``SLOT_OWNER``). While no job runs (from reset or abort to the next job
start) the top accepts and discards every tile. A tile counts in ``DISCARDS``
when its beat 0 is read while no job runs, so a tile cut short counts and the
tile in progress at an abort does not.

The slice drops a tile whose slot is held (error ``SLOT_HELD``), whose
sequence number is below the head (error ``SEQ_BELOW``), or whose sequence
number equals that of a tile held in another slot (error ``SEQ_DUP``). The
checks are made in this order and only the first that matches is flagged. A
slot is held from beat 0 of its tile until its release. A tile becomes valid
when its beat 35 has been written. A beat 0 that arrives before beat 35 of the
tile in progress on that stack cuts that tile short. The short tile is
dropped with error ``FRAMING`` and the new tile is taken. A tile that the top
dropped can still be cut short, and ``FRAMING`` is then set as well.

A dropped tile's credit is not returned. Its number never arrives, so the host
ends that job with an abort. A slot whose tile is cut short or dropped after
beat 0 is freed without a release.

Beats outside any tile (after a reset before the first beat 0, or after a
tile's beat 35 before the next beat 0) are dropped without an error. The slot
checks and ``FRAMING`` apply only to tiles whose beat 0 arrives while a job
runs.

Head, start and release
~~~~~~~~~~~~~~~~~~~~~~~

The head of a slice is the number of the next tile to start. It is 0 after
reset, abort and job start. Every cycle ``wse_slot_ctrl`` compares the
sequence number of every slot whose scale words have been written with the
head and registers the one-hot vector of the matching slot. The compare does
not wait for the whole tile, so that the next tile's scale words can be read
in the free cycles of its own header beats. A tile starts only once it is
valid. In the cycle after a start the vector is empty, so that it never names
the tile that has just started. A tile starts, and the head increments, in the cycle after the
previous tile's last row read issues, once all of the following hold:

1. a valid slot matches the head;
2. that tile's two scale words have been read from the ROB;
3. the shadow register will hold the tile's complete column block when row 0
   reaches the multiply stage (the beats in the shadow, plus those that can
   reach it from the FIFO before row 0 does, make 32);
4. for the last tile of a row block, 32 result entries are free and reserved
   in the drain. The drain holds two row blocks' results, so that C = 1 runs
   at 36 cycles per tile.

A tile starts when its row 0 read issues. A start that meets a write to bank
group 0 moves one cycle later.

The slot is released, ``rel_valid`` and ``rel_slot`` at the slice boundary, in
the cycle after its last row read issues (the read that is actually issued,
after any wait for a write), and the slot is cleared in that
cycle. The credit reaches the stack's credit pins three clock edges after that
last row read:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - last row read of slot k issues in the slice
   * - 1
     - the slice registers ``rel_valid`` and ``rel_slot`` and clears the slot
   * - 2
     - the credit manager registers the release with its owner, stack k mod 4
   * - 3
     - the stack's credit register in the south strip drives
       ``d2dp_crd_valid[s]`` and ``d2dp_crd_slot``

Column blocks and row blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A job is started with C column blocks per row block, 1 to 64. The slice counts
the column block of each tile it starts from 0 to C-1 and round again, so tile
n of a slice is column block n mod C of that slice's row block n div C. The
first tile of a row block adds to +0.0, and its header's row block number tags
the result. A later tile of the same row block whose header names another row
block sets error ``ROW_BLOCK`` for the slice and is computed as usual.

Reorder buffer and read schedule
--------------------------------

A tile is 34 SRAM words in its slot: beat 2 and the even rows in bank group 0,
beat 3 and the odd rows in bank group 1, at word address 17 x slot + index,
where the scale word has index 0 and row r has index 1 + r div 2. Each bank
group is four ``fakeram_256x128`` side by side, SRAM j holding block j. Each
group makes one access per cycle. A write always wins, because the input never
stalls. Row reads alternate between the groups, one row per cycle, and a read
that loses to a write waits one cycle. The next tile's two scale words are
read in cycles in which their group is free.

A slice with no input traffic computes a tile in 32 cycles. A slice that
receives a tile every 36 cycles computes each in at most 36, counted from one
release to the next. Where writes of arriving tiles meet the reads of a
backlog, or input comes with gaps, single releases can be further apart.

Activation path
~~~~~~~~~~~~~~~

The top streams each slice's column blocks 0 to C-1 and round again from the
active buffer, from the job start on. Beats enter an 8-beat FIFO in the slice
and shift from it into the 2,048-bit shadow register, which runs through the
lane array. The shadow is copied into the held register in the cycle in which
row 0 of a tile reaches the multiply stage, so rows of the previous tile still
in flight keep their activations. Each lane's 16 held bits feed only that
lane.

Job control
-----------

Load and start
~~~~~~~~~~~~~~

The activation store has two buffers, active and inactive. A load writes
``s_axis_act`` beats into the inactive buffer from beat 0 on. The beat with
``tlast`` ends the load. From then until a start swaps the buffers, or an
abort discards the load, ``s_axis_act_tready`` is low. A beat after the 512th
without ``tlast`` is accepted and discarded, and sets error ``ACT_OVERRUN``.
Its ``tlast`` still ends the load. Beats that an abort drops (see Abort)
belong to no load.

A write of ``CTRL`` with ``START`` starts a job with C from ``CTRL.CBLOCKS``.
With ``REUSE`` low it swaps the buffers, and with ``REUSE`` high it keeps the
active buffer. The start is refused, and sets error ``START_REFUSED``, unless
all of these hold: every slice is idle with an empty ROB and no result in its
drain, the result assembly is empty, no abort or credit grant is in progress,
C is 1 to 64, and a load has ended (``REUSE`` low) or the active buffer was
loaded before (``REUSE`` high). A start restarts every slice's head, column
block count and activation stream. A job with C column blocks reads the first
8C beats of the active buffer, and those past the end of its load are
undefined.

Abort
~~~~~

A write of ``CTRL`` with ``ABORT`` (which wins over ``START`` in the same
write) does the following, in order:

1. The receive paths stop forwarding tiles, drop a tile in progress, and
   accept and discard every beat until the next job start.
2. The inactive buffer's load is discarded, and ``s_axis_act_tready`` rises
   if the load had ended. A load that is still in progress when the abort
   lands, because a beat has been taken since the last ``tlast``, start swap
   or abort, or a beat without ``tlast`` is taken in the abort's own cycle, is
   dropped up to and including its ``tlast`` beat. Its remaining beats are
   accepted with ``s_axis_act_tready`` high, are not written and set no
   ``ACT_OVERRUN``, also when the vector unit pauses, when a start with
   ``REUSE`` high comes in the meantime, or when the load is past its 512th
   beat. A further abort during the drop does not end it. The beat after
   that ``tlast`` begins a new load. ``rst_n`` clears the drop.
3. Each slice starts no further tile. A tile that has started finishes all its
   row reads. If it is the last tile of a row block, its packet is sent whole,
   with ``tlast``. Partial row sums are discarded.
4. Each slice empties its ROB, sets its head and column block count to 0, and
   flushes its activation FIFO and shadow register. Activation beats that
   arrive during the abort are dropped and return no credit.
5. Releases from the abort write on return no credit. Once every slice is
   clear, every credit is granted again with ``d2dp_crd_init``. A slice is
   clear once the rows of its started tile have left the pipeline. Results
   still in its drain or at ``m_axis_res`` leave afterwards, and the grants do
   not wait for them.

``STATUS.ABORTING`` is high from the write until the last grant. A write of
``ABORT`` while ``ABORTING`` is high has no effect. An abort during the grants
after a reset stops them, and the full round of grants follows the abort.
``STATUS.ACTIVE_VALID`` survives an abort, so a start with ``REUSE`` can follow
it. Only ``rst_n`` clears it.

Errors
~~~~~~

Every error sets a sticky bit in ``ERR_TILE`` or ``ERR_JOB`` and has no other
effect beyond what is stated above. Errors that a tile causes carry the
tile's stack. An error in the same cycle as a write that clears its bit
leaves the bit set.

Clocks and resets
-----------------

``clk`` (740 ps) runs the whole datapath. ``reg_clk`` (4.0 ns, asynchronous)
runs only the register side of ``wse_regs``. Both resets are active low and
asynchronous at the pins, and each enters a two-flop synchronizer in its own
domain. Every flop behind it resets synchronously. Only control state is
reset. Clock gates are open during reset, so that gated flops see edges (see
Clock gating).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n``
     - 16 ``clk`` cycles
     - every core flop, the ROBs, heads, credits (granted again with
       ``d2dp_crd_init`` once it ends), both activation buffers' state
       (neither is loaded), the result path and the register file
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles, with ``clk`` running
     - the register side of the port; the core keeps running
   * - both
     - the longer of the two
     - both

Assertion also passes through the synchronizer. ``d2dp_rx_ready``,
``s_axis_act_tready``, ``m_axis_res_tvalid`` and every ``d2dp_crd_valid`` are
low from the fourth or fifth ``clk`` edge after ``rst_n`` falls to the end of
the reset, and ``csr_ack`` is low from the third or fourth ``reg_clk`` edge
after ``reg_rst_n`` falls. A beat, credit or result that passes before then
is lost with the state that the reset clears. Both clocks must run for the
whole reset.

The register port is a four-phase handshake. The register side passes a
request level to the core through a two-flop synchronizer, with address, data
and direction held stable, waits for the core's acknowledge level, drops the
request, raises ``csr_ack`` with the read data, and holds ``csr_ack`` until
``csr_req`` falls and the core's acknowledge has fallen. An access whose
acknowledge the register side has not seen when a core reset begins is carried
out once, after the reset. ``csr_ack`` can still rise up to the fourth
``reg_clk`` edge after ``rst_n`` falls, for an access that the core carried
out before the reset reached it, and the reset then clears its effect. A
later ``csr_ack`` belongs to an access carried out after the reset. An access
in flight when ``reg_rst_n`` alone is asserted may or may not have taken
effect.

Clock gating
------------

Registers that take a new value only now and then are clocked through a clock
gate, the kit's ICG cell in ``wse_clock_gate``. The cell latches its enable
while ``clk`` is low, and a gate is open at a rising edge of ``clk`` when the
latched enable is high. Every gate is in the ``clk`` domain. Each gate is
open:

- in every cycle of its unit's reset (the unit's copy of the synchronized
  ``rst_n``), because some gated flops are cleared by a synchronous reset:
  the accumulation pipeline's valid bits, the receive FIFO's first flags and
  the result port's sidebands;
- while ``scan_en`` is high;
- otherwise exactly in the cycles that the tables below give for it, so that
  its registers take every value they must take and no other.

A gate is off in every other cycle. An idle slice, with no tile arriving, no
row in flight, a full activation FIFO and shadow register and no result to
send, therefore has every gate off, and so has a top with no beat on any
stack, no activation load, no result at its port and every slice's
activation FIFO full. The activation stream
keeps a slice's FIFO and shadow register full from the job start on, so
those gates are off again once the slice has stopped taking beats.

A gate that is open in a cycle passes the rising edge that ends it, at which
its registers load.

.. list-table:: Clock gates of the slice
   :header-rows: 1

   * - gate
     - number
     - registers behind it
     - open in a cycle in which
   * - ROB write data
     - 4, one per column
     - SRAM write data
     - a beat of a held tile is written to the ROB (beats 2 to 35)
   * - ROB read output
     - 2, one per bank group
     - read data of the group's four SRAMs
     - a row or scale word read of that group leaves its SRAMs, two cycles
       after the read issues
   * - next scales
     - 2, one per bank group
     - the scale word of the tile at the head
     - that scale word arrives, three cycles after its read issues
   * - current scales
     - 1
     - scales of the tile being read, one row's shifted out per read
     - the cycle after a row read issues
   * - multiply stage
     - 4, one per column
     - the row's elements at the lanes
     - a row reaches the multiply stage
   * - activation FIFO entry
     - 8
     - one 64-bit activation beat
     - a beat is written into that entry; never for a beat that arrives
       during an abort or in a flush (a job start or the end of an abort),
       which is dropped
   * - shadow register
     - 4, one per quarter
     - the 2,048-bit shadow register
     - a beat shifts in from the FIFO: the FIFO holds a beat, the shadow is
       not full or is being copied, and no flush takes place
   * - held register
     - 4, one per quarter
     - the activations that feed the lanes
     - row 0 of a tile reaches the multiply stage (the copy)
   * - block reduction
     - 4, one per column
     - the column's block sum pipeline
     - a row entered the datapath in this cycle or in one of the 4 before it
   * - accumulation
     - 1
     - row sum, conversion and FP32 accumulation
     - a row entered the datapath in this cycle or in one of the 13 before it,
       or 14 cycles before as a row of a row block's last tile, whose result
       then leaves
   * - result entry
     - 64, 32 for each of two row blocks
     - one FP32 row result
     - that row's result for that buffer is written
   * - result output
     - 1
     - ``res_data`` and ``res_row_block``
     - the cycle before a result beat goes out with ``res_valid``

.. list-table:: Clock gates of the top
   :header-rows: 1

   * - gate
     - number
     - registers behind it
     - open in a cycle in which
   * - receive strip
     - 1 per stack
     - beat and first flag at the stack's port
     - the block takes a beat (``d2dp_rx_valid`` and ``d2dp_rx_ready`` high)
   * - receive FIFO entry
     - 4 per stack
     - one beat and its first flag
     - the beat taken in the cycle before is written into that entry
   * - activation load
     - 2, one per buffer
     - write data of the buffer's SRAMs
     - an ``s_axis_act`` beat is written into that buffer, which is the
       inactive one; never for a beat after the 512th, in the cycle of an
       abort, or for a beat of a load that an abort drops (Abort, step 2)
   * - activation read
     - 8, one per SRAM
     - the SRAM's read data
     - a read of that SRAM of the active buffer leaves it
   * - stream word
     - 4 per slice
     - one 128-bit word of the slice's stream
     - a word read for that slice lands in that entry, outside the quiet
       cycles after a start or an abort
   * - stream high half
     - 1 per slice
     - the high half of the word going out
     - the low half of a word goes to the slice
   * - result lane
     - 8 per slice, four for each of two lines
     - one 64-bit result beat
     - that beat of that line arrives from the slice
   * - result output
     - 1
     - ``m_axis_res_tdata``, ``tlast``, ``tid`` and ``tuser``
     - a line is loaded into the output register (the output is empty or
       ``m_axis_res_tready`` is high, and a line is waiting)

Test
----

Every flop except the synchronizers' first stages is on a scan chain. Chains
keep to one clock domain. Each slice has 8 chains, brought out at the top as
chains 0 to 31, the top's core flops make chains 32 to 38 and the ``reg_clk``
flops chain 39. ``scan_en`` is also the test enable of every clock gate. Scan
ports stand in the RTL and chains are stitched after placement.

Size
----

The first synthesis replaced the plan's estimates (runs s01 and t01 in
``runs/``).

.. list-table::
   :header-rows: 1

   * - level
     - first estimate
     - synthesized
     - planned size from then on
   * - ``wse_slice`` at ``LANES`` = 128
     - 72,000 cells
     - 78,452 cells
     - 78,000 cells
   * - ``wse`` (own logic)
     - 28,000 cells
     - 41,508 cells
     - 42,000 cells
   * - block
     - 316,000 cells
     - 355,316 cells
     - 354,000 cells

``LANES`` stays at 128, which is 9% over the slice's estimate. At 64 lanes
the datapath alone drops from about 56,700 to 33,600 cells, so the slice
would land near 55,000 cells, further from the estimate. The top's excess is
flops: the four receive FIFOs hold 8,192 of them, and the only scan flop of
the kit has an inverted output, so every register bit of the design costs
an inverter besides its flop. Nothing was padded or cut to reach a figure.
