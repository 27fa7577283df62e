Netlist checks
==============

Five checks of the project's own stand beside the testbench and sign-off.
The equivalence check proves each level's netlist equal to its RTL, the reset
check simulates both levels from an unknown start through reset, the scan
shift check pushes a pattern through every chain of a stitched netlist, the
threshold check counts SLVT cells, and flat timing times both levels'
routed netlists together. Each one runs from ``make``, writes
into ``build/checks/``, and fails unless it prints its own pass line. The
commands behind the targets are in ``tools/``.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - input
   * - ``eqcheck-slice``, ``eqcheck-top``
     - netlist equal to RTL
     - ``SLICE_NETLIST``, ``TOP_NETLIST``
   * - ``reset-check-rtl``
     - control outputs known after reset, both levels
     - the RTL
   * - ``reset-check-netlist``
     - the same on netlists
     - ``SLICE_NETLIST``, ``TOP_NETLIST``
   * - ``scan-check-slice``, ``scan-check-top``
     - every chain shifts
     - stitched ``SLICE_NETLIST``, ``TOP_NETLIST``
   * - ``slvt-check``
     - SLVT at most 35% of cells
     - ``SLVT_DESIGNS`` (netlists or DEF files)
   * - ``flat-timing``
     - setup and hold between registers across the levels, slow and fast
       corners, both modes
     - the final netlists and SPEF files in ``build/*/final/``

The netlist variables default to the synthesized netlists in
``build/wse_slice/synth/`` and ``build/wse/synth/``. Point them at the last
netlist of the flow to check that one, for example::

   make eqcheck-top TOP_NETLIST=path/to/wse.v

At the top the slice is a separate netlist, so the reset and scan checks of
the top read ``SLICE_NETLIST`` as well.

Equivalence
-----------

The reference is written from the design's file list in
``designs/LEVEL.json`` as one flat module, with the SRAM (and, at the top,
the slice) as black boxes. The equivalence checker compares the boxes at
their pins, so the top's proof covers the top's own logic and the slice's
proof covers the slice. Registers are matched by behaviour rather than by
name, and every power-up state of the netlist must act as some power-up state
of the RTL. Where the RTL holds an unknown value (one pattern of the slice's
write address select), the netlist must agree whichever value it takes.

Scan is not part of the RTL, so both designs are compared in functional
mode:

* ``scan_en`` is held at 0 at both levels.
* ``scan_out`` is removed from the reference and from a copy of the netlist.
* At the top, ``scan_in`` is held at 0 as well. The RTL ties each slice's
  ``scan_in`` to zero, while the stitched netlist wires those pins to the
  top's ``scan_in``, so the slice's box pins differ otherwise. Without it the
  placed top fails at ``u_slice0.scan_in[7]``.

At the top both ``clk`` and ``reg_clk`` are listed as clocks. With two clocks
the checker's guard against glitches and unsafe crossings is turned off, so
crossings at the top rest on sign-off's crossing check and the bench.

The slice is proved with the inner stages of a fresh synthesis of the same
RTL and settings as hints. Nothing in them is trusted, and they only guide
the search. With them the slice takes about half a minute, and without them
a run had not finished after 30 minutes. The top needs none.

Only a proof passes. "Not equal" and "no answer" both fail, because a real
fault can end without an answer. A copy of the slice's synthesized netlist
with one ``AND2`` cell of the block reduction changed to ``OR2`` ended with no
answer after 655 s, and the check failed.

.. list-table::
   :header-rows: 1

   * - netlist
     - result
     - time
   * - slice, synthesized
     - equal
     - 37 s
   * - top, synthesized
     - equal
     - 14 s
   * - slice, placed and stitched
     - equal
     - 32 s
   * - top, placed and stitched
     - equal
     - 16 s
   * - slice, synthesized, one ``AND2`` made ``OR2``
     - no answer, fails
     - 655 s

Times include writing the reference and, at the slice, the synthesis for the
hints. The placed netlists were written from the placement databases, before
the clock tree.

Not covered: scan mode, ``scan_out``, the slice's inside at the top, the
power-up state itself, glitches, crossings and timing.

Reset check
-----------

A small harness for each level (``tests/reset/``) drives every input to an
idle value, runs the clocks (``clk`` at 740 ps, ``reg_clk`` at 4.0 ns), and
holds each reset for its minimum length from *Tarim-WSE specification*,
section Clocks and resets: ``rst_n`` for 16 ``clk`` cycles and ``reg_rst_n``
for 4 ``reg_clk`` cycles, each released on its own. Idle means every valid
and request low, data zero, ``scan_en`` low and the result sink ready. The
simulator runs in four states and every register starts unknown.

After release the harness waits 4 cycles of the slower clock, then samples
the control outputs on each falling edge of ``clk`` (64 edges at the top, 32
at the slice). The check fails if any sampled bit is unknown, and also if no
output is unknown at the first falling edge, because then the run did not
start from an unknown state and proves nothing.

.. list-table::
   :header-rows: 1

   * - level
     - checked
     - left out
   * - top
     - ``d2dp_rx_ready``, ``d2dp_crd_valid``, ``d2dp_crd_slot``,
       ``d2dp_crd_init``, ``s_axis_act_tready``, ``m_axis_res_tvalid``,
       ``m_axis_res_tlast``, ``m_axis_res_tid``, ``csr_ack``, ``scan_out``
     - ``m_axis_res_tdata``, ``m_axis_res_tuser``, ``csr_rdata``
   * - slice
     - ``act_credit``, ``res_valid``, ``res_last``, ``rel_valid``,
       ``rel_slot``, ``abort_done``, ``idle``, ``head``, ``err_slot_held``,
       ``err_seq_below``, ``err_seq_dup``, ``err_row_block``, ``err_stack``
     - ``res_data``, ``res_row_block``, ``scan_out``

The outputs left out are data. A receiver reads them only beside their valid
or acknowledge, and the specification resets control state alone. The
slice's ``scan_out`` is left out because its chains leave the top as
``scan_out`` 0 to 31, which the top checks.

Netlists run with the kit's cell models, copied into the three threshold
flavours, with timing checks off. Each flop and latch output gets 10 ps, so
that a flop behind a deeper clock path can't sample a value from after the
edge. The SRAM uses the bench's model at both levels.

.. list-table::
   :header-rows: 1

   * - design
     - result
   * - slice RTL, top RTL
     - pass
   * - slice and top, synthesized
     - pass
   * - slice, placed and stitched
     - pass
   * - top, placed and stitched
     - **fails**: ``scan_out`` unknown in 18 of 40 bits
   * - RTL copy without the reset of ``rel_slot`` in the slot controller
     - slice fails (``rel_slot`` unknown, 32 of 416 samples), top passes
   * - RTL copy without the reset of ``csr_ack`` in the register port
     - top fails (``csr_ack`` unknown, 64 of 1,408 samples)

Each run takes under 3 s. The copies with a reset removed lay under
``build/checks/`` for one run each.

The stitched top fails because every chain ends in a data flop, which has no
reset, so ``scan_out`` shows that flop's unknown value in functional mode. It
is open until a chain ends in a flop with a reset, or ``scan_out`` is taken
off the list. The ``rel_slot`` copy shows what the top check can't see: an
unknown that stays inside the slice while its valid is low never reaches a
top output, so each level needs its own run.

Scan shift
----------

The harness (``tests/scan/``) holds ``scan_en`` high and the functional inputs
idle, and on each falling edge drives a random bit into every chain. After a
number of shifts equal to the chain's length, each bit must leave at
``scan_out``. The kit's scan flop has only an inverted output, so a chain of
odd length inverts. The lengths come from the stitching reports of each level
in ``build/LEVEL/reports/``, and the slice's chains enter the top's table at
the chain numbers of the stitched blocks. At the top ``clk`` and ``reg_clk``
are driven by one clock, since no timing is simulated. The run shifts 256
more times than the longest chain, so each chain compares at least 256 bits.

.. list-table::
   :header-rows: 1

   * - netlist
     - result
     - time
   * - slice, placed and stitched
     - 8 chains pass
     - 3 s
   * - top with the slice, placed and stitched
     - 40 chains pass
     - 5 s
   * - slice copy with one scan input tied low
     - chain 5 fails, 134 of 257 bits match
     - 2 s
   * - slice, synthesized (not stitched)
     - 8 chains fail
     - 1 s

Not covered: capture, the shift at speed, and the ``scan_en`` buffer tree.

SLVT share
----------

``tests/slvt/slvt_share.py`` counts the cells of a flat netlist or of a DEF's
components by the threshold suffix of the ASAP7 name (``_R``, ``_L``,
``_SL``), and fails when SLVT is over 35% of them. Taps, fillers, decaps and
macros are not counted. A DEF and the netlist written from the same placement
give the same counts.

.. list-table::
   :header-rows: 1

   * - design
     - LVT
     - RVT
     - SLVT
     - result
   * - slice, synthesized
     - 17.1%
     - 70.4%
     - 12.5%
     - pass
   * - top, synthesized
     - 1.1%
     - 97.7%
     - 1.2%
     - pass
   * - slice, placed (DEF)
     - 21.7%
     - 68.8%
     - 9.5%
     - pass
   * - three-cell netlist, two SLVT
     - 0%
     - 33.3%
     - 66.7%
     - fails

Flat timing
-----------

Sign-off times each level on its own, the top through the slice's timing
views. ``make flat-timing`` reads the top's routed netlist and the slice's
routed netlist together, so that each slice copy is timed through its own
cells, with the top's extracted wires and the slice's extracted wires read
once for every copy (``read_spef -path``). It runs the layout tool four
times, at the slow corner (SS) and the fast corner (FF) in the functional
and the shift mode, with the top's constraints as sign-off reads them in
that mode and the clocks propagated.

It judges the paths between registers, SRAMs included, which is what
neither level's own run sees whole, and fails on any negative setup or
hold slack there or on a run that times no such path. The paths at the
top's ports are reported beside them but not judged: their budgets count
from the mean clock arrival of the registers, which here includes the
slices' own registers (about 644 ps at the slow corner in run t32, against
about 575 ps for the top's), while the top's sign-off counts from the top's
registers. Each run writes its worst paths to ``build/flat/``.

The check failed on run t31, whose top had been balanced against slice
views without wire delays: -172.3 ps of setup between registers at the slow
corner. The SPEF files come from the layout tool's extraction of the last
routed stage (``make final-wse_slice`` and ``make final-wse`` write them
beside the DEF), with the platform's one set of extraction rules for both
corners.
