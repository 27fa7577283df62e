Tarim-WSE interface
===================

This is what you see at the ports and registers of ``wse`` and of its
partition ``wse_slice``. The behaviour behind them is in *Tarim-WSE
specification*.

Ports of the top
----------------

Every port is on ``clk`` unless the table says otherwise. p is the stack
number 0 to 3, written into the name (``d2d0_rx_data`` to ``d2d3_rx_data``).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 740 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin, asserted and
       released through a synchronizer
   * - ``reg_clk``
     - in
     - 1
     - register port clock, 4.0 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register port reset, active low, asynchronous at the pin, asserted
       and released through a synchronizer
   * - ``d2dp_rx_valid``
     - in
     - 1
     - beat valid on stack p
   * - ``d2dp_rx_ready``
     - out
     - 1
     - the block takes the beat in this cycle if valid is high
   * - ``d2dp_rx_first``
     - in
     - 1
     - beat 0 of a tile
   * - ``d2dp_rx_data``
     - in
     - 512
     - beat data
   * - ``d2dp_crd_valid``
     - out
     - 4
     - bit s: one credit of slice s returned to stack p in this cycle
   * - ``d2dp_crd_slot``
     - out
     - 16
     - bits 4s+3 to 4s: the slot of slice s's credit
   * - ``d2dp_crd_init``
     - out
     - 1
     - the credits of this cycle are grants after a reset or an abort
   * - ``s_axis_act_tvalid``
     - in
     - 1
     - activation beat valid
   * - ``s_axis_act_tready``
     - out
     - 1
     - activation beat taken when both are high
   * - ``s_axis_act_tdata``
     - in
     - 256
     - 16 BF16 activations
   * - ``s_axis_act_tlast``
     - in
     - 1
     - last beat of a load
   * - ``m_axis_res_tvalid``
     - out
     - 1
     - result beat valid
   * - ``m_axis_res_tready``
     - in
     - 1
     - result beat taken when both are high
   * - ``m_axis_res_tdata``
     - out
     - 256
     - eight FP32 row sums
   * - ``m_axis_res_tlast``
     - out
     - 1
     - beat 3 of a row block's packet
   * - ``m_axis_res_tid``
     - out
     - 2
     - slice
   * - ``m_axis_res_tuser``
     - out
     - 16
     - row block
   * - ``csr_req``
     - in
     - 1
     - register request, on ``reg_clk``
   * - ``csr_we``
     - in
     - 1
     - write (1) or read (0), stable while ``csr_req`` is high
   * - ``csr_addr``
     - in
     - 8
     - byte address, stable while ``csr_req`` is high
   * - ``csr_wdata``
     - in
     - 32
     - write data, stable while ``csr_req`` is high
   * - ``csr_ack``
     - out
     - 1
     - access done, on ``reg_clk``
   * - ``csr_rdata``
     - out
     - 32
     - read data, valid while ``csr_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock gate test enable
   * - ``scan_in``
     - in
     - 40
     - scan chain inputs
   * - ``scan_out``
     - out
     - 40
     - scan chain outputs

Receive stream
~~~~~~~~~~~~~~

A beat is taken in each cycle in which ``d2dp_rx_valid`` and
``d2dp_rx_ready`` are both high. ``d2dp_rx_ready`` does not wait for
``d2dp_rx_valid``. It is low during ``rst_n`` (see *Tarim-WSE
specification*, section Clocks and resets, for when it falls), and after
``rst_n`` rises it rises at the fifth or sixth ``clk`` edge, with the grant of
slot 0. It is also low while stack p's receive FIFO is full, which happens
only when the switch has not granted the stack its slice. Beats outside any
tile are dropped (*Tarim-WSE specification*, section Tile acceptance).

The receive FIFO holds four beats, and a beat 0 that waits for its slice
leaves it when the switch grants it. An error bit that a beat 0 causes is set
within 8 ``clk`` cycles after that beat leaves its receive FIFO, and
``ROW_BLOCK`` is set before the tile's credit returns.

Credit return
~~~~~~~~~~~~~

In one cycle a stack can receive one credit of each slice. A credit returned
with ``d2dp_crd_init`` low follows a release. A credit with
``d2dp_crd_init`` high is one of the grants after a reset or an abort, and
the stack takes it as the start of a new count for that slot.

Register port
~~~~~~~~~~~~~

The handshake is given in *Tarim-WSE specification*, section Clocks and
resets. Outside resets, the core carries out a register access by the fourth
``clk`` edge after the first ``reg_clk`` edge at which ``csr_req`` is high,
and ``csr_ack`` rises by the fourth ``reg_clk`` edge after that edge.

Ports of the slice
------------------

``wse_slice`` has ``LANES`` (32, 64 or 128, 128 planned). Every input is
registered at the slice's pins and every output comes from a register, so a
slice input sees a top signal one cycle after the top registers it.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's synchronized reset
   * - ``in_valid``
     - in
     - 1
     - tile beat from the switch, one per cycle at most, never back-pressured
   * - ``in_first``
     - in
     - 1
     - beat 0 of a tile
   * - ``in_cut``
     - in
     - 1
     - the tile in progress ends short and is dropped (framing or abort)
   * - ``in_data``
     - in
     - 512
     - beat data
   * - ``act_valid``
     - in
     - 1
     - activation beat; every beat with ``act_valid`` is taken
   * - ``act_data``
     - in
     - 64
     - four BF16 activations
   * - ``act_credit``
     - out
     - 1
     - one activation FIFO entry freed
   * - ``res_valid``
     - out
     - 1
     - result beat; every beat with ``res_valid`` is taken
   * - ``res_data``
     - out
     - 64
     - two FP32 results, the even row in bits 31 to 0
   * - ``res_last``
     - out
     - 1
     - beat 15 of a row block
   * - ``res_row_block``
     - out
     - 16
     - row block of the beat
   * - ``res_credit``
     - in
     - 1
     - one entry of the top's result buffer for this slice freed
   * - ``rel_valid``
     - out
     - 1
     - a slot is released
   * - ``rel_slot``
     - out
     - 4
     - the released slot
   * - ``job_start``
     - in
     - 1
     - one-cycle pulse: start a job
   * - ``job_abort``
     - in
     - 1
     - one-cycle pulse: abort
   * - ``job_cblocks``
     - in
     - 7
     - C, 1 to 64, stable from ``job_start`` on
   * - ``abort_done``
     - out
     - 1
     - one-cycle pulse: the slice is clear after an abort
   * - ``idle``
     - out
     - 1
     - no tile in progress, empty ROB, empty drain, no abort in progress
   * - ``head``
     - out
     - 16
     - the slice's head
   * - ``err_slot_held``, ``err_seq_below``, ``err_seq_dup``, ``err_row_block``
     - out
     - 1 each
     - one-cycle error pulses
   * - ``err_stack``
     - out
     - 2
     - stack of the tile of an error pulse (its slot mod 4)
   * - ``scan_en``
     - in
     - 1
     - scan enable
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

Both internal streams use credits. The top starts with 8 activation credits
for each slice after reset, job start and abort, and spends one for each beat.
The slice starts with ``RES_CREDITS`` = 8 result credits after reset and
spends one for each result beat. Credits are returned one per cycle at most.
After a job start or an abort the top sends no activation beat for 8 cycles,
so that beats and credits in flight have settled before both ends restart
their counts.

Register map
------------

``csr_addr`` is a byte address. Bits 1 and 0 are ignored. A read of an
unmapped address returns 0, and a write to one or to a read-only register has
no effect.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 31:16 0x5753, 15:8 ``LANES``, 7:0 version 0x01
   * - 0x04
     - ``CTRL``
     - WO, reads 0
     - 0 ``START``, 1 ``ABORT``, 2 ``REUSE``, 14:8 ``CBLOCKS``
   * - 0x08
     - ``STATUS``
     - RO
     - 0 ``RUNNING`` (a job has started and no abort followed), 1
       ``LOADED`` (the inactive buffer's load has ended), 2 ``ACTIVE_VALID``
       (the active buffer holds a load), 3 ``ABORTING``, 4 ``GRANTING``
       (credit grants in progress, and from ``rst_n`` on until the first of
       them), 8 to 11 ``SLICE_IDLE``, 12 ``RES_EMPTY``, 22:16 ``CBLOCKS`` of
       the last job started, 0 after ``rst_n``
   * - 0x0C
     - ``ERR_TILE``
     - W1C
     - bit 4c + p: cause c of a tile from stack p. c = 0 ``SLOT_RANGE``, 1
       ``SLOT_OWNER``, 2 ``FRAMING``, 3 ``SLOT_HELD``, 4 ``SEQ_BELOW``, 5
       ``SEQ_DUP``
   * - 0x10
     - ``ERR_JOB``
     - W1C
     - 3:0 ``ROW_BLOCK`` of slice s, 4 ``START_REFUSED``, 5 ``ACT_OVERRUN``
   * - 0x14
     - ``DISCARDS``
     - RO
     - 15:0 tiles discarded while no job ran, saturating, cleared by reset
       and by an accepted job start
   * - 0x18 + 4s
     - ``HEAD0`` to ``HEAD3``
     - RO
     - 15:0 head of slice s, 0 once tile 65,535 has started

Where requests meet
-------------------

Two stacks for one slice
   Each slice's arbiter grants one stack for a whole tile, the lowest
   numbered stack first. The other stack's beats wait in its receive FIFO,
   and its ``d2dp_rx_ready`` falls when that FIFO is full.

A release and a grant in one cycle
   Releases that follow an abort return no credit, so a grant and a normal
   credit never name the same slot. During the grants after a reset or an
   abort no slot is released.

A job start while busy
   The start is refused with ``START_REFUSED`` and changes nothing else.

START and ABORT in one write
   The abort is carried out and the start is ignored, with no error.

An abort mid-tile
   See *Tarim-WSE specification*, section Abort.

A register access across a core reset
   See *Tarim-WSE specification*, section Clocks and resets.

An activation beat and a start in one cycle
   A start that arrives while a load is in progress is refused if ``REUSE``
   is low, since no load has ended. With ``REUSE`` high it is accepted, and
   the load goes on into the inactive buffer.

An activation load and an abort
   A load whose first beat is taken before the abort lands, or in the cycle
   that it lands, is discarded up to its ``tlast`` beat, and one whose first
   beat is taken after it is kept,
   so a vector sent after the ``ABORT`` write is acknowledged is kept.
   ``STATUS.LOADED`` after its ``tlast`` beat tells which.
