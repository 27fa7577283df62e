Tarim-WSE integration guide
===========================

Tarim-WSE (``wse``) is a hard block of 723.648 x 420.39 um in ASAP7 that runs
its datapath at 1.35 GHz (740 ps). It contains four copies of the slice
``wse_slice`` and the logic of the top. It is delivered in two revisions. The
base revision is routed on the slice of run s11 and the top of run t62, and
the ECO revision carries two late changes on that layout. Two of these engines
sit on each decode chiplet. You place each one with its south edge against the
die-to-die adapter, which drives the four weight streams and takes the credit
returns. The AXI4-Stream ports, the register port, the clocks and the resets
lie on the north edge. Behaviour, ports and registers are in *Tarim-WSE
specification* and *Tarim-WSE interface*, and the derivation of the sizes
below is in *Tarim-WSE physical plan*.

Placement and pins
------------------

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - source
   * - die
     - 723.648 x 420.39 um, 304,214 um2
     - README, section RTL freeze, and run t62
   * - core
     - 0.54 um inside the die on every side, 302,960 um2
     - top layout settings and run t62
   * - south strip
     - 10.24 um high, under the slices
     - *Tarim-WSE physical plan*, section Top
   * - slices ``u_slice0`` to ``u_slice3``
     - 168.912 x 267.84 um each, at x = 6.0, 186.912, 367.824 and
       548.736 um and y = 10.24 um, all in R0
     - *Tarim-WSE physical plan*, section Top
   * - band
     - from y = 278.08 um to the north edge, with the activation store's
       eight SRAMs, four at each end
     - *Tarim-WSE physical plan*, section Top
   * - orientation on the chiplet
     - R0, MX, MY or R180, never turned by 90 degrees
     - *Design review*, case SR-06

The block cannot be turned by 90 degrees, because the fins and gates of a
FinFET process run one way and its SRAMs and cells stand upright. Only R0 and
MY keep the adapter ports on the south edge. The block sets no halo of its own. Its
outline holds its core ring, so the chiplet's own spacing rules at a block
edge apply.

Pins
~~~~

Every signal pin is a 0.024 x 0.288 um shape on M5, on an M5 track at the die
edge. No pin lies on the west or east edge. The counts follow from the port
widths in *Tarim-WSE interface*, and the positions from the top's pin script.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge
     - pins
     - position
   * - stack p, p = 0 to 3
     - ``d2dp_rx_*``, ``d2dp_crd_*``
     - south
     - 536 each
     - spread evenly under slice p, 1 um in from each side of the slice
   * - scan chains of slice s, s = 0 to 3
     - ``scan_in`` and ``scan_out`` bits 8s to 8s + 7
     - north
     - 16 each
     - within 40 um, starting 60 um east of the slice's west side
   * - control
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``csr_*``,
       ``scan_en``, ``scan_in`` and ``scan_out`` bits 32 to 39
     - north
     - 96
     - 0.4 um a pin, centred on the die's centre (x = 361.824 um), with
       ``clk`` in the middle
   * - activation stream
     - ``s_axis_act_*``
     - north
     - 259
     - over 158 um west of the control group, 2 um clear of it
   * - result stream
     - ``m_axis_res_*``
     - north
     - 277
     - over 158 um east of the control group, 2 um clear of it

The adapter ports of a stack lie under its slice because the port registers
of that stack stand in the south strip below it (*Tarim-WSE physical plan*,
section Top).

Layers and blockages
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layers
     - use inside the block
     - what you may do
   * - M1 to M7
     - cells, rails on M1 and M2, signal routing on M2 to M7 (clocks from
       M4), supply straps on M5 to M7, the strip-to-FIFO wires on M7 over the
       slices
     - route nothing, since the block covers its whole outline on these
       layers
   * - M8 (horizontal), M9 (vertical)
     - supply mesh of 1.6 um straps with 1.6 um between them, a ``VDD`` and
       ``VSS`` pair every 21.6 um, with the supply pins on M9
     - Connect the chiplet's grid to the M9 straps. The block
       routes no signal above M7. Its abstract (``wse.lef``) shows the M8
       and M9 straps as obstructions, and the space between them is free.

The layer use comes from the sign-off limits and the power grid script of the
top. Over each slice, two of every three M7 tracks carry routing obstructions
in the top's own layout. The slice's routed abstract obstructs M6 only where
the slice has metal of its own, on the slice's own tracks, with pieces less
than a micron apart joined. Every third M6 track is therefore open over the
whole slice, and so are the stretches of the slice's own M6 tracks that carry
no metal. Each revision's top is laid out on the abstract written from that
revision's own routed slice, so the changed top stands on the changed
slice's LEF. All of this stays inside the block and needs nothing from you.

Supply
------

The block has one supply domain with the nets ``VDD`` and ``VSS``. You feed
it at its M9 straps, which the M8 straps join with cuts 0.114 um apart. The
top carries the current down through M7 straps over the whole die to the
slices' M6 supply wires, and the SRAMs take theirs from M5 straps at their
M4 pins.

The static IR drop limit is 2.5% of the supply per rail for both levels
together. Sign-off measures each level's share on its own, the slice against
its M6 pins and the top against its M9 straps with the slices' current at
their pins.

.. list-table::
   :header-rows: 1

   * - level
     - fed at
     - share of the 2.5%
     - measured
     - source
   * - ``wse_slice``
     - its M6 pins
     - 1.0%
     - 0.70%
     - run s11
   * - ``wse``
     - its M9 straps
     - 1.5%
     - 1.32% (9.2 mV, on ``VSS``)
     - run t62
   * - both levels
     - the M9 straps
     - 2.5%
     - 2.02%, the sum of the two
     - runs s11 and t62

The 2.5% per rail of the requirements is shared between the two levels of
this block (1.0% for the slice and 1.5% for the top), so any drop in the
chiplet's grid before the M9 straps comes on top of it. Only static drop
has been analysed. Dynamic drop was not analysed.

.. list-table::
   :header-rows: 1

   * - power
     - figure
     - source
   * - ``wse``, whole block
     - 681.2 mW
     - run t62
   * - slices and SRAMs within it
     - 587.6 mW
     - run t62
   * - one ``wse_slice``
     - 129.4 mW
     - runs s11 and s12

Clocks
------

``clk`` enters at the centre of the north edge. The top's tree drives the
band's flops, the south strip's flops through the channels between the
slices, and the four slices' clock pins, which it balances against the
insertion delay of the slice's timing view so that the slices' flops and the
top's flops are clocked together. ``reg_clk`` drives only the register side of
the register port, whose 67 scan flops make chain 39.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - ``clk`` insertion delay to the top's latest flops, SS
     - about 550 ps
     - *Tarim-WSE physical plan*, section Clocks
   * - ``clk`` latency at sign-off of the delivered layout
     - 555.2 ps (SS), 435.7 ps (TT), 372.5 ps (FF), mean of the
       registers
     - run t62, sign-off clocks
   * - slices' clock pins, SS
     - 346 to 363 ps
     - run t32
   * - port skew, registers on port paths from their mean
     - 25.0 ps at SS, the worst of SS, TT and FF (37 ps allowed)
     - run t62
   * - clock pin slew at TT
     - 33.9 ps (60 ps allowed)
     - run t62
   * - ``reg_clk`` insertion delay and port skew
     - 68.5 ps (SS), 50.8 ps (TT), 42.0 ps (FF), mean of the
       registers; 1.1 ps of port skew over its 65 port registers
       (200 ps allowed)
     - run t62, sign-off clocks
   * - slice latency from its ``clk`` pin, SS / TT / FF
     - 259 / 203 / 173 ps
     - run s07
   * - slice clock skew and port skew
     - 23.2 ps and 8.9 ps
     - runs s07 and s11
   * - slice clock pin slew at TT
     - 25.3 ps (60 ps allowed)
     - run s11

The port budgets below count from the clock arrival at the block's
registers, not from the ``clk`` pin. The chiplet's clock must therefore reach
the block's ``clk`` pin earlier than the chiplet's registers at the other end
of each port, by the block's insertion delay.

SRAM clocks
~~~~~~~~~~~

Each SRAM is clocked about 40 ps before its input flops at the fast corner,
which covers the SRAM's 50 ps hold (55 ps as timed). The flow takes each SRAM
clock pin off the tree before the tree is built and then hangs it on an inner
tree net, through a buffer beside the SRAM, chosen for the lead nearest
40 ps. Every delay is about 1.7 times longer at the slow corner, so the lead
is larger there.

.. list-table::
   :header-rows: 1

   * - SRAMs
     - lead at FF
     - lead at SS
     - source
   * - 32 in the slices, 8 in each
     - 33 to 47 ps
     - 64 to 90 ps
     - run s07
   * - 8 in the top's band, over the 138 registers that feed each
     - 28 to 74 ps (means 34 to 72 ps)
     - 37 to 119 ps (means 41 to 116 ps)
     - run t62, ``make sram-lead-top``

The SRAM clock pins of the slice see 22 to 24 ps of slew (run s07). The eight
SRAMs in the band of the top hang on the top's tree by the same method; the
top's figures are read on the final layout with sign-off's extractor's
SPEF of it, from each SRAM's clock pin to the clock pins of the registers
whose outputs reach its inputs (``flow/scripts/sram_lead.tcl``). SRAM 3 has
the least lead, 27.7 ps at FF to its nearest register. Sign-off's slack
through every SRAM pin of the top passes at SS, TT and FF (run t62).

The lead is part of the design, so time the block with propagated clocks.
Clocked together with their input flops, the SRAMs' 50 ps hold against about
40 ps of flop clock to output at FF failed on about 5,500 pins (*Design
review*, case DR-14).

Port budgets
------------

Each budget is the input or output delay that you may spend outside the
block. It is counted from the mean clock arrival of the clock's registers in
the top, as sign-off counts it, and the minimum delay is 0 ps on every port,
so every port register keeps its hold check. The budgets assume that a
``BUFx4_ASAP7_75t_R`` drives each input and that each output drives 4 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget in ``func``
     - left inside the block
     - source
   * - ``d2dp_*`` (adapter streams and credit returns)
     - ``clk``
     - 300 ps
     - 418 ps
     - sign-off limits of the top and *Timing constraints*, section Port
       budgets of the top
   * - ``s_axis_act_*``, ``m_axis_res_*``
     - ``clk``
     - 370 ps
     - 348 ps
     - as above
   * - ``csr_*``
     - ``reg_clk``
     - 1,800 ps
     - 2,080 ps
     - as above
   * - ``scan_en``, ``scan_in`` and ``scan_out`` bits 0 to 38
     - ``clk``
     - 148 ps (20% of the period)
     - 570 ps
     - as above
   * - ``scan_in[39]``, ``scan_out[39]``
     - ``reg_clk``
     - 800 ps (20% of the period)
     - 3,080 ps
     - as above

The inside share is the period less the budget and the setup uncertainty
(22 ps on ``clk``, 120 ps on ``reg_clk`` in ``func``). In scan shift every
port takes 1,000 ps in and out. ``rst_n`` and ``reg_rst_n`` are asynchronous
and have no budget. Each is bounded to 740 ps from its pin with its hold check
removed.

Reference arrival
~~~~~~~~~~~~~~~~~

The project's constraints take the reference from the sign-off tool, which
picks the register whose clock arrives nearest the mean of all the clock's
registers at every corner. In runs t55 and t58 that register was
``g_rx[2].u_rx.strip_data[256]``, clocked at 634.2 ps (SS, late) in run t55.
Another timer picks its own register at the mean, and sign-off's reference
stood 4.2 ps later than the flow's in run t55, so take the reference from
the hand-off SDC. It names the reference register's clock pin in each
``set_input_delay`` and ``set_output_delay`` (``-reference_pin``), which any
SDC timer reads, and sources no file.

Flat timing with the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's flat timing reads the top's and the slices' routed netlists
together, and every path meets on both revisions, with and without the
ports.

.. list-table::
   :header-rows: 1

   * - revision
     - setup between registers, SS
     - hold between registers, FF
     - hold with the ports, FF
     - source
   * - base
     - +8.5 ps
     - +6.5 ps
     - +3.5 ps
     - run t62
   * - ECO
     - +1.4 ps
     - +4.6 ps
     - +3.7 ps
     - run e04

With the ports included, the worst hold of both revisions lies on an input
of the activation store (``s_axis_act_tdata[215]`` to
``u_act_store.g_write[0].data[215]``), where sign-off reads +6.4 ps (run
t62) and +6.3 ps (run e04) on the same end. The flat session counts the
port budgets from the mean clock arrival of all the clock's registers, the
slices' included, while sign-off counts them from the top's registers, so
the flat check reports its port paths and does not judge them. If you time
the block flat in the chiplet, count the budgets from the hand-off SDC's
reference and not from a mean that your session takes over the slices as
well.

Resets
------

Both resets are active low. Each is asynchronous at its pin and is asserted
and released through a two-flop synchronizer in its own domain, and every flop
behind it resets synchronously, so the clocks must run for the whole reset.
Hold ``scan_en`` low during reset, because a scan flop takes its scan input
while ``scan_en`` is high.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n``
     - 16 ``clk`` cycles
     - every core flop, the reorder buffers, heads, credits, both activation
       buffers' state, the result path and the register file
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles, with ``clk`` running
     - the register side of the port, while the core keeps running
   * - both
     - the longer of the two
     - both

The figures are those of *Tarim-WSE specification*, section Clocks and
resets, which also gives the clock edges at which the outputs fall after a
reset is asserted and what becomes of a register access across a core reset.
It sets no order between the two releases, and the project's reset check
releases each on its own. Every register starts unknown at power-up, and the
four-state reset check shows every control output known after reset on
both final netlists of each revision (runs s11 and t62, e01 and e04).

Register port
-------------

The register port runs on ``reg_clk`` (4.0 ns, 250 MHz), which is
asynchronous to ``clk``. An access is a four-phase handshake:

1. You raise ``csr_req`` with ``csr_we``, ``csr_addr`` and ``csr_wdata``
   stable, and keep them stable while ``csr_req`` is high.
2. The register side passes the request level to the core through a
   two-flop synchronizer, and the core answers with an acknowledge level.
3. The register side raises ``csr_ack`` with ``csr_rdata`` and holds it until
   ``csr_req`` has fallen and the core's acknowledge has fallen.
4. You drop ``csr_req`` after ``csr_ack``, and start the next access once
   ``csr_ack`` is low.

``csr_addr`` is a byte address and bits 1 and 0 are ignored.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - kind
   * - request level ``u_regs.port_request`` (``reg_clk``)
     - ``u_regs.u_request_sync`` (``clk``)
     - two-flop synchronizer
   * - acknowledge level ``u_regs.core_ack`` (``clk``)
     - ``u_regs.u_ack_sync`` (``reg_clk``)
     - two-flop synchronizer
   * - held fields ``u_regs.port_write``, ``port_offset``, ``port_wdata``
     - core registers, in the access cycle
     - qualified by the synchronized request
   * - read data ``u_regs.core_rdata``
     - ``csr_rdata``
     - qualified by the synchronized acknowledge

Every path between ``clk`` and ``reg_clk`` is bounded to 740 ps with its hold
check removed (*Timing constraints*, section Resets and crossings). Keep the
same bounds, not clock groups, if you carry the crossings into the chiplet's
constraints. The latency of an access is given in *Tarim-WSE interface*,
section Register port, and its fate across a reset in *Tarim-WSE
specification*, section Clocks and resets.

Starting a job after a reset
----------------------------

After ``rst_n`` the block discards every tile until a job starts, so the
stacks must hold their tiles until then. The order is:

1. Release the resets. ``d2dp_rx_ready`` stays low until each receive FIFO
   opens, and the block drops beats until one with ``d2dp_rx_first``.
2. The credit manager grants every slot's credit to its owner with
   ``d2dp_crd_init`` high, one slot of each slice per cycle in increasing
   order, so the grants take 14 cycles. Slot k of every slice belongs to
   stack k mod 4, so stacks 0 and 1 own four slots of each slice and stacks 2
   and 3 own three. ``STATUS.GRANTING`` is high meanwhile.
3. Each stack takes its first grant with ``d2dp_crd_init`` as the end of its
   job, drops that job's unsent tiles and sends nothing more until the next
   job starts.
4. Each stack confirms to the host that no tile of an earlier job is still on
   its link and that it has received every grant. The block does not see
   this confirmation; it travels on the stacks' own path to the host.
5. The host loads the activation vector on ``s_axis_act`` into the inactive
   buffer. The beat with ``tlast`` ends the load, and ``STATUS.LOADED``
   rises.
6. The host writes ``CTRL`` with ``START``, ``CBLOCKS`` = C and ``REUSE``
   low. The start is refused with ``START_REFUSED`` while grants or an abort
   are in progress, while any slice or the result assembly holds work, when
   C is outside 1 to 64, or when no load has ended.
7. The stacks send the job's tiles, each only while it holds the slot's
   credit.

Tiles that arrive between a reset or abort and the next job start are
accepted and discarded, and counted in ``DISCARDS``. An abort ends with the
same round of grants as a reset. A vector load that began before the abort
is discarded, so send the vector again once the ``ABORT`` write is
acknowledged (*Tarim-WSE interface*, section Where requests meet).

Scan
----

Every flop except the first stages of the four synchronizers is a scan flop,
and each chain keeps to one clock domain. Scan shift runs at 200 MHz (5 ns) on
both clocks.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain, base
     - flops per chain, ECO
   * - 0 to 31, eight from each slice (slice s gives 8s to 8s + 7)
     - ``clk``
     - 2,889 or 2,890
     - 2,889 to 2,891
   * - 32 to 38
     - ``clk``
     - 2,820 or 2,821
     - 2,820 to 2,832
   * - 39
     - ``reg_clk``
     - 67
     - 67

In the base revision chains 0 to 31 are the slices' (2,889 flops each, 2,890
in each slice's chain 6), chains 32 to 38 hold 2,820 or 2,821 of the top's
flops, and chain 39 holds the register clock's 67 (run t62). In the ECO
revision each slice's chain 2 holds 2,891 flops and its chain 3 holds 2,890
(run e01), and chain 35 holds 2,832 (run e04). The flow writes each length
with the first and last flop of the chain to ``scan_chains.txt`` in each
level's reports folder. The kit's scan flop has only an inverted output, so a
chain of odd length inverts the shifted data. Every chain ends on a flop that
its domain's reset clears, so ``scan_out`` is known after reset.

``scan_en`` is the shift enable of every scan flop and the test enable of
every clock gate. The block has no separate test mode pin. Hold ``scan_en``
high to shift and low in functional operation. Chain 39 shifts on
``reg_clk`` and takes ``scan_in[39]`` and ``scan_out[39]``, whose budgets
count from ``reg_clk``. Shift through all 40 chains passes on both final
netlists of each revision (runs s11 and t62, e01 and e04). That check does
not cover capture, shift at speed or the ``scan_en`` buffer tree, and no
pattern set was generated, so fault coverage is not measured.

No step times the setup of the ``scan_en`` tree after the clock tree is
built, because the flow sets a setup false path from ``scan_en`` at its clock
tree repair, keeping the hold from it, and sign-off holds ``scan_en`` at a
constant in both modes. The tree's delay is therefore not checked against the
5 ns shift period, so shift no faster than that and time the tree from
``scan_en`` in the chiplet's own test timing.

Revisions
---------

The ECO revision starts from the routed base layout and applies its two
changes to the routed database as a scripted stage, with the clock tree, the
pins and the outline frozen, so it places and connects as the base does.

.. list-table::
   :header-rows: 1

   * - revision
     - change
     - level
     - behaviour at the ports
     - cells changed
   * - base
     - none (runs s11 and t62)
     - both
     - as in *Tarim-WSE specification*
     - none
   * - ECO
     - ECO 1, row accumulation
     - ``wse_slice``
     - the FP32 addition of each tile's row sum to the accumulator rounds to
       nearest, ties to even, in place of toward zero
     - 453 cells added, 43 removed, none moved (run e01)
   * - ECO
     - ECO 2, slice arbitration
     - ``wse``
     - when stacks contend for one slice, its arbiter grants them in turn
       (round robin) in place of the lowest numbered stack first, still for
       a whole tile
     - 236 cells added, 53 removed, 128 resized or swapped to their SLVT
       twins, none moved (run e04)

With ECO 1 the row results of a job with C of 2 or more can differ from the
base's, while C = 1 gives the same results, because the first tile of a row
block adds to +0.0, which is exact. With ECO 2 a stack no longer waits behind
lower numbered stacks that keep sending to the same slice, so the pattern of
``d2dp_rx_ready`` changes while the job order rules stay as they are.
Both revisions read version 0x01 in the ID register, so software cannot
tell them apart.

.. list-table::
   :header-rows: 1

   * - layout
     - sign-off
     - setup, worst (SS)
     - hold, worst (FF)
     - source
   * - ``wse_slice``, base
     - SIGNOFF PASS
     - +12.3 ps
     - +8.5 ps
     - runs s11, s12 and r03
   * - ``wse_slice``, ECO
     - SIGNOFF PASS
     - +12.3 ps
     - +8.5 ps
     - runs e01, s12 and r03
   * - ``wse``, base
     - SIGNOFF PASS
     - +9.6 ps
     - +6.4 ps
     - runs t62 and r03
   * - ``wse``, ECO, on the changed slice's own abstract
     - SIGNOFF PASS
     - +2.8 ps
     - +4.6 ps
     - runs e04 and r03

Run r03 is ``make signoff`` from a clean checkout of commit 98eee9f: it
rebuilt all four layouts, equal to those of the runs named, and signed
them off one after the other, the slices first. The tops' port skew is
25.0 ps in both revisions, their static IR drop 1.32% and their power on
sign-off's workload 681.2 mW (base) and 681.6 mW (ECO).

Hand-off views
--------------

``make handoff`` writes the views of each revision to
``build/handoff/REVISION/``, where REVISION is ``base`` or ``eco``.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - layout
     - ``wse.gds``, ``wse_slice.gds``
   * - abstracts
     - ``wse.lef``, ``wse_slice.lef`` (the slice's routed abstract)
   * - slice timing views
     - ``wse_slice_slow.lib``, ``wse_slice_typical.lib``,
       ``wse_slice_fast.lib``
   * - final netlists
     - ``wse.v``, ``wse_slice.v``
   * - parasitics, each corner of each level
     - ``wse_slow.spef``, ``wse_typical.spef``, ``wse_fast.spef``,
       ``wse_slice_slow.spef``, ``wse_slice_typical.spef``,
       ``wse_slice_fast.spef``
   * - constraints, one file for each mode
     - ``wse_func.sdc``, ``wse_shift.sdc``, ``wse_slice_func.sdc``,
       ``wse_slice_shift.sdc``

Each SDC stands alone. It sources no tool's file, and the port budgets'
reference is resolved to numbers. No Liberty view of ``wse`` is handed off,
so time the block from its netlists and parasitics, with the slice's files
read once for each of the four copies. The slice SDC sets 444 ps of input and
output delay on every functional port of the slice, which is the top's 60% of
each path across the slice boundary.

What rests on estimates
-----------------------

* The SRAM ``fakeram_256x128`` has only a typical Liberty view. Its delays and
  checks are derated 10% each way, and every slack through an SRAM is an
  estimate.
* Power and IR drop rest on the SRAM's stated 5 mW.
* The SRAMs have no layout, so DRC and LVS took them as their LEF pins.
  The GDS holds an empty ``fakeram_256x128`` cell for each, which you must
  replace with the memory's own layout.
* DRC ran on sampled windows only, 628 of 3,139 at the top (run t62) and 92
  of 459 in the slice (run s11).
* ASAP7 has no LVS deck. Metal and vias were traced to the cells' and blocks'
  pins instead.
* The platform has one set of extraction rules, which serves every corner.
