Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from a second reading of the plan.
Each finding below came with a failing case, was checked against the plan, and
the plan was fixed. The last column names the test or run that covers the
case. Run names are those of the top-level testbench (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - Stack 0 queues slice 0's tiles 1 to 5 and then slice 1's tile 0, stack
       1 queues slice 1's 1 to 5 and then slice 0's tile 0. Both fill their
       slots and wait for credits that need the other's tile 0.
     - high
     - All tiles of a job follow one global order in which each slice's
       numbers increase, and each stack sends its tiles in that order.
     - message model (deadlock check); runs ``ooo`` and ``workload``
   * - DR-02
     - A shadow register refilled at exactly one beat per cycle after the
       copy could not start the next tile before 37 to 44 cycles, and a copy
       at tile start gave the old tile's last rows the new activations.
     - high
     - An 8-beat FIFO in the slice keeps the stream running, and the copy
       happens when row 0 of the next tile reaches the multiply stage.
     - run ``burst`` (``slice_tile_cycles``), every result checked
   * - DR-03
     - A throughput figure taken from accepted beats printed 9.0 for slices
       as slow as 42 cycles per tile.
     - medium
     - The figure is taken from slot releases at the credit ports, between
       the N/4-th and 3N/4-th release.
     - run ``workload`` (``cycles_per_tile``)
   * - DR-04
     - At C = 1 an output that served one slice per row block at 64 bits
       took 13 to 16 cycles per tile.
     - medium
     - Each slice's beats are assembled into 256-bit beats, and packets of
       different slices interleave by ``tid``.
     - run ``workload`` at C = 1
   * - DR-05
     - The head was compared with head + 1, so tile 0 never matched after a
       reset.
     - medium
     - The head is the number of the next tile to start, compared directly.
     - pipeline model; run ``protocol`` (``first_tile_head``)
   * - DR-06
     - A core reset in mid-tile lost the framing, and the stacks went on
       numbering from 61 while the head restarted at 0.
     - high
     - ``d2dp_rx_first`` marks beat 0 and the receive path discards until it
       after a reset. Credits after a reset or abort carry
       ``d2dp_crd_init``, and the job is restarted.
     - run ``resets``
   * - DR-07
     - A modulo 2^16 window dropped a legal tile far ahead of the head, and
       the column block went wrong after the wrap at C = 48.
     - high
     - At most 65,536 tiles per slice with no wrap, the drop rule compares
       below the head, and the slice counts column blocks itself.
     - runs ``ahead`` and ``cblocks`` (C = 3 and 48)
   * - DR-08
     - Synchronous resets never reached flops behind clock gates whose
       enables stay low during reset.
     - high
     - The synchronized reset is ORed into every clock gate's enable.
     - four-state reset simulation; gate-level runs from random starts
   * - DR-09
     - A core reset after the core had acknowledged a write dropped
       ``csr_ack`` early, and the write was carried out again.
     - medium
     - The register side owns ``csr_ack`` and holds it until ``csr_req``
       falls. An access that a core reset interrupts happens once, after it.
     - run ``csr_reset``
   * - DR-10
     - A two-track M6 strap between free tracks is 0.096 um wide, which the
       M6 width table does not allow.
     - high
     - The slice's M6 supply metal is 0.032 um wires on its own tracks, and
       its wide supply metal is on M5.
     - floorplan check of free M6 tracks
   * - DR-11
     - Two SRAM rows across the band's centre removed about 700 of its M4
       tracks at the switch crossing.
     - medium
     - The activation store's SRAMs stand west and east of the switch, off
       the crossing. Global route still overflowed at the crossing with a
       90 um band, so the band was raised to 117.2 um, sized from the
       guides that cross the switch's sides, and later to 142.2 um when the
       switch's region took its input multiplexers (run t19).
     - top global-route congestion in runs t05 and t11
   * - DR-12
     - The slice outline ignored scan flops and would start at 61 to 63%.
     - medium
     - 0.17 um2 per cell, with the outline set from the first synthesis.
     - first synthesis cell area; floorplan check of 56%
   * - DR-13
     - The top's unit estimates left out their own flops.
     - medium
     - A 4-entry receive FIFO, estimates re-derived, first synthesis sets
       the planned size.
     - first synthesis cell count
   * - DR-14
     - The SRAMs' 50 ps hold against 40 ps of flop clock to output at FF
       failed on about 5,500 pins.
     - medium
     - Superseded by SR-04.
     - hold slack at FF in sign-off and flat timing

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-01
     - A stale tile (slice 0, slot 4, sequence 57) waiting at the adapter
       enters after a reset or abort. Slot 4 is free and its credit was
       granted again, so either the next job start is refused or the new
       job's tile for slot 4 is dropped and the job hangs.
     - high
     - From a reset or an abort until the next job start every tile is
       accepted and discarded (counted in ``DISCARDS``). The host starts a
       job only after every stack has confirmed that its link is empty.
     - runs ``errors`` and ``resets``
   * - SR-02
     - An abort while rows 0 to 10 of a row block's last tile have been read
       leaves 11 sums in the result path and a packet without ``tlast``.
     - medium
     - A tile that has started finishes its row reads, and a last tile's
       packet is sent whole before the slice is cleared and the credits are
       granted.
     - run ``errors`` (abort during a last tile)
   * - SR-03
     - With vector 2 loaded, the vector unit offers vector 3 and it
       overwrites vector 2. A start after 500 of 512 beats swaps a partial
       load.
     - medium
     - ``s_axis_act_tready`` is low from an accepted ``tlast`` until a start
       swaps or an abort discards the load. A start that would swap an
       unfinished load is refused.
     - run ``jobs``
   * - SR-04
     - With each SRAM clocked 40 ps after its input flops, hold at FF needs
       58 ps of added delay on about 5,500 SRAM inputs.
     - medium
     - Each SRAM's clock arrives about 40 ps before its input flops' clocks.
       The SRAM input paths are short and can spare the setup time.
     - slice clock tree (33 to 47 ps of lead at FF) and hold slack at FF in
       sign-off, run s07; the top's built tree gives its eight SRAMs 28 to
       74 ps of lead at FF over their input registers, and sign-off's hold
       at FF passes, run t62 (``make sram-lead-top``)
   * - SR-05
     - At C = 1 with ``m_axis_res_tready`` low for 1,000 cycles, slices kept
       consuming tiles and results were lost. A gap in the activation stream
       copied an incomplete column block.
     - high
     - A tile starts only when its column block will be complete at the copy
       and, for a last tile, 32 result entries are reserved. Both stalls are
       in the pipeline model.
     - run ``backpressure``; pipeline model
   * - SR-06
     - The top's SRAMs turned by 90 degrees cannot be made in a FinFET
       process, whose fins and gates all run one way.
     - medium
     - The top's SRAMs stand upright (R0, R180, MX or MY) at the band's west
       and east ends, which needs a band of at least about 90 um. The band
       is now 142.2 um, set by the switch crossing (DR-11).
     - floorplan check of macro orientation
