Tarim-WSE physical plan
=======================

Tarim-WSE is built in ASAP7 as two levels. The slice ``wse_slice`` is
hardened once and placed four times in the top ``wse``, which holds the
receive paths, the switch, the credit manager, the activation store, the
result assembly and the register port. The floorplan, power grid, scan
chains and clock plan below are those that the scripts build; the README's
section Using the repository lists the make targets that run each step.

Slice
-----

Outline
~~~~~~~

The outline comes from the first synthesis at ``LANES`` = 128 (run s01 in
``runs/``), at 56% utilization and about 1:1.6, tall.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - standard cells
     - 78,444 cells, 23,113 of them flops, 12,317 um2
   * - scan flops
     - 23,113 x 0.0729 um2 more for SDFHx1 than DFFHQNx1, 1,685 um2
   * - SRAMs
     - 8 x 16.72 x 84.0 um, 11,236 um2
   * - core at 56%
     - 25,238 / 0.56 = 45,068 um2, 167.8 x 268.5 um at 1:1.6
   * - die
     - 168.912 x 267.84 um (45,242 um2)
   * - core
     - 167.832 x 266.76 um, 0.54 um inside the die, 56.4% utilized

The die width is a multiple of 0.432 um, so that the site (0.054 um) and the
M5 pitch (0.048 um) both divide it, and its height a multiple of 8.64 um,
which the row height (0.27 um) and three M6 pitches (0.192 um) divide. That
keeps the free M6 tracks in the same place in every slice.

Columns and rows
~~~~~~~~~~~~~~~~

The core is cut into four columns of 41.96 um, one for each MX block. Column
j holds SRAM j of both bank groups at its east side, bank group 0 over bank
group 1, in orientation R0, so that the SRAM pins (all on the LEF's left
edge, on M4) face west. The 25.2 um channel west of the SRAMs takes the
block's read registers, lanes and its share of the shadow register. The SRAM
x positions are multiples of the M5 pitch and their y positions multiples of
2.16 um, which puts every SRAM pin on an M4 track.

.. list-table::
   :header-rows: 1

   * - area
     - y (um)
     - contents
   * - port strip
     - 258.96 to 267.30
     - input and output registers of every slice pin
   * - bank group 0
     - 174.96 to 258.96
     - SRAM j of group 0 in column j, channels west of them
   * - bank group 1
     - 88.56 to 172.56
     - SRAM j of group 1 in column j, channels west of them
   * - row
     - 0.54 to 88.56
     - ends of the adder trees, four-block sum, accumulators, drain

Rows are cut 1.08 um beside and 0.54 um above and below each SRAM.

Pins
~~~~

Every slice pin is on the north edge, on M5, spread evenly over the column
that uses it.

.. list-table::
   :header-rows: 1

   * - column
     - ports
     - pins
   * - 0
     - ``in_data[127:0]``, result stream, ``scan_in`` and ``scan_out`` 0 and 1
     - 215
   * - 1
     - ``in_data[255:128]``, ``in_valid``, ``in_first``, ``in_cut``, job
       control, ``clk``, ``rst_n``, scan 2 and 3
     - 146
   * - 2
     - ``in_data[383:256]``, release, head, errors, ``idle``, ``abort_done``,
       ``scan_en``, scan 4 and 5
     - 162
   * - 3
     - ``in_data[511:384]``, activation stream, scan 6 and 7
     - 198

The activation stream sits over column 3 because the shadow register takes
each beat into word 31, at column 3, and shifts it west.

Routing layers and free tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice routes on M2 to M6 (clocks from M4). M6 runs east to west at a
0.064 um pitch, and the slice makes its M6 tracks as two patterns at
0.192 um, starting at 0.016 and 0.080 um. The track at 0.144 + 0.192 k is
never made, so 1,395 of the 4,185 M6 tracks over a slice stay free for the
top. The abstract obstructs M1 to M5 over the whole slice (but the 0.3 um
strip of pins at the north edge, where it obstructs the slice's own M5
shapes and V5 cuts, each by its outline: without the cuts, the top's router
put five V5 cuts 33 nm from the slice's, run t43). On M6 it obstructs only the slice's own
tracks: all of them when it is written from the placement, and only the
pieces that hold metal when it is written from the routed slice. Writing
the routed abstract stops with an error if any wire or via of the slice
lies on a free track.

The router keeps to the tracks that the floorplan makes, so that no closer
tracks appear on M6 where the die is full. Global routing holds back 10% of
M6 and the platform's 25% of the other layers, because each pair of the
slice's own M6 tracks has a free track beside it. Over an SRAM, which blocks
M1 to M4, M6 is the only horizontal layer, and with 25% held back there the
route overflowed by a track (run s06).

Supply
~~~~~~

The M6 width rules allow 0.032 um or at least 0.16 um, and any wire wider
than 0.032 um needs 0.072 um of spacing, which would take the free track
beside it. The slice's M6 supply is therefore single-track wires on its own
tracks, and its wide supply metal is on M5.

.. list-table::
   :header-rows: 1

   * - layer
     - shape
   * - M1, M2
     - rails along the rows
   * - M5
     - 0.12 um straps, a VDD and VSS pair every 4.32 um, joined to the rails
       and to the SRAMs' M4 supply pins
   * - M6
     - 0.032 um wires over the die's width, VDD on the first and VSS on the
       second track of every eighth group of three (173 of each, 1.536 um
       apart), two cuts at each M5 crossing (13,494 for each net)

The M6 wires are the slice's supply pins. The grid generator makes no via
into a 0.032 um wire, so the M6 wires and their cuts are drawn by the
floorplan script, which also checks that no supply metal lies on a free
track.

Top
---

Die
~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - width
     - 4 x 168.912 + 3 x 12 + 2 x 6 = 723.648 um
   * - south strip
     - 10.24 um, a multiple of the M6 pitch so the slices' free tracks fall
       on the top's tracks
   * - slices
     - 267.84 um, at x = 6.0, 186.912, 367.824 and 548.736 um
   * - band
     - 142.2 um, from 278.08 um to the die's top
   * - height
     - 420.39 um, a whole number of rows
   * - area
     - 304,214 um2

The slices stand in a row on the south strip, 12 um apart, with 6 um at the
west and east ends, all in R0. Their x positions are multiples of the M5
pitch, so their pins fall on the top's M5 tracks.

The band holds the activation store's eight SRAMs upright, four at each end
of the band, in buffer order: SRAMs 0 to 3 (buffer 0) at the west end in
orientation MY, so that their pins face east, and SRAMs 4 to 7 (buffer 1) at
the east end in R0, pins facing west. Each SRAM has a 10 um channel on its
pin side for its input and read registers. An SRAM is 84 um high and stands
in the middle of the band's height. The band is set by the tracks that the
switch crossing needs (see `Routing and the switch crossing`_), not by the
SRAMs. No SRAM stands on the crossing at the switch.

Placement regions keep the units where the data flow wants them.

.. list-table::
   :header-rows: 1

   * - region
     - box
     - cells
   * - ``strip_p``
     - the south strip under slice p
     - stack p's port registers, their clock gate and its credit return
       registers
   * - ``receive_p``
     - 80 x 30 um at the foot of the band above slice p, on the side toward
       the switch and clear of its region
     - stack p's receive FIFO, its read selects and head registers, and the
       unnamed gates of its read multiplexer
   * - ``switch``
     - 160 x 50 um at the foot of the band, centred over the channel between
       slices 1 and 2
     - the switch and the credit manager, and the unnamed gates of the
       switch's input multiplexers
   * - ``sram_k``
     - the 10 um channel on SRAM k's pin side
     - SRAM k's read register and its clock gate

The regions are declared inclusive, but the placer keeps other cells out of
them, so each box is sized for its cells at about half density. A region over the whole band pushed the
activation store into the channels (run t03).

Synthesis leaves a FIFO's read multiplexer without the FIFO's name, so the
region also takes every unnamed cell whose inputs all come from the region,
up to four levels deep (about 1,580 cells a stack). Placed on their own,
these gates sat above the switch, and its 2,048 input wires ran down
through the band's vertical tracks into it (run t13). In the same way the
switch's region takes every unnamed cell whose loads all lie in it, two
levels deep (4,265 cells). These are the 4:1 multiplexers in front of the
switch's input registers. Left outside, they lined the region's upper edge
and the 2,048 wires from them into the registers overflowed the vertical
tracks there (run t19).

The top 40 um of each channel between slices has no rows
(``CHANNEL_KEEPOUT``), so no cell is placed there. Repair puts the buffers
of the switch's and the FIFOs' nets outside their regions, and without the
keep-out they packed the channel under the switch (1,438 buffers in its top
40 um in run t11) until its vertical tracks overflowed.

Each stack's beats run from the strip registers to the receive FIFO over
their own slice on M7 without buffers, about 270 um. The 4,096 nets of that
run (each register's output and the net behind its inverter) are held to M7
before global placement, so that repair times them as that wire instead of
buffering them through the channels.

Pins
~~~~

Stack p's receive and credit ports (536 pins) lie on the south edge under
slice p, on M5. Each slice's eight scan chain ports lie on the north edge
above that slice. The AXI4-Stream ports, the register port, the clocks,
resets, ``scan_en`` and the top's own scan ports gather at the north edge's
centre, with ``clk`` in the middle, the activation stream to its west and
the result stream to its east.

Routing and the switch crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top routes signals on M2 to M7 and uses M8 and M9 for supply. The plan
counted about 2,500 wires across each side of the switch: 2,048 flit wires
(two stacks in and two slice outputs on each side) and about 450 others.
Global route of the placed top showed more. About 3,350 guides cross each
side on M4 and M6 in the band (runs t08 to t10), because the activation
store's read and write data, which run from the streams and the AXI port at
the centre to the SRAMs at both ends, add about 1,300 wires. The band is
therefore sized for 85% use of the M4 and M6 tracks at that count.

.. list-table::
   :header-rows: 1

   * - tracks across one side of the switch
     - band of 90.2 um
     - band of 117.2 um
   * - M4 (0.048 um pitch)
     - 1,879
     - 2,441
   * - M6 (0.064 um pitch), less 16% under the M6 straps
     - 1,180
     - 1,538
   * - total
     - 3,059
     - 3,979
   * - use at 3,350 guides
     - 110%
     - 84%

Each micrometre of band adds about 34 tracks, so 3,350 / 0.85 = 3,940
tracks need about 26 um more than 90.2 um, and the die is rounded up to a
whole number of rows. The band grew beyond the 90 um of review case SR-06,
which took its height from the upright SRAMs alone, because the crossing
and not the SRAMs now sets it. The 1,395 free M6 tracks over each slice are
not counted, and stay as margin.

The band was raised again to 142.2 um when the switch's region took its
input multiplexers (run t19), and global route of the placed top then left
2,629 tracks of overflow, all within the router's 25% reserve, with 0.1%
of the die beyond what detailed routing can fill (run t20).

The strip-to-FIFO wires must stay whole over their slice. Each strip
register drives its wire through a BUFx12f beside it in the strip, the
wire is kept from repair (``set_dont_touch``), and the inverter at its far
end joins the receive region of its loads. Without these, repair buffered
the wires and the buffers, which can stand only beside a slice, took them
down the 12 um channels, where detailed routing left more than 100,000 M7
shorts (runs t24 and t28). With them the top routes with no router
violation (run t29).

Each wire is 270 um of M7, about 3.4 kOhm, and its slew at the far end is
set by the wire, not by its driver. Packed at the minimum pitch beside two
others of its kind, a wire had 66 of its 75 fF as coupling in sign-off's
extraction, and 1,065 far ends were over the 320 ps slew limit (run t32).
The wires are therefore spread and spaced:

* The strip of each stack is cut into 16 boxes of equal width, and strip
  register k goes to box k x 16 / 512 with its driver, so that the 512
  registers stand across the whole slice and not under the receive FIFO,
  where they had gathered (run t32).
* The cell at each wire's far end stands in a low box of the same span at
  the foot of the band (``LONG_END_HEIGHT``, 2.16 um), so that the wire runs
  straight up its column. A register whose output reached logic other than
  an inverter gets a buffer (``long_end``) in front of it, kept from repair.
  The receive FIFO and the switch stand above these boxes.
* Over each slice, two of every three M7 tracks are obstructed, except in
  the slice's bottom 10 um and top 50 um, so that the wires run with two
  empty tracks between them. The wires may turn on M6.
* The BUFx12f drivers are kept from repair, which had sized 860 of them
  down to BUFx2 or BUFx4 (run t42).

A non-default rule of twice the width and spacing on these nets left
80,804 violations in detailed routing (run t34), and the obstructions alone,
with the wires closing in on the receive FIFO over the slice, left 111,487
(run t35). Spreading alone left the wires packed in their columns, 437 far
ends over the limit (run t39). With all four measures, 5 far ends remained
over the limit at SS, the worst at 460 ps (run t43), all on wires at a
slice's edge beside a channel. There sign-off read the far end's slew 1.5
times as high as the router's timer did on the same wire. After detailed
routing, each long wire whose far end reads over 200 ps in the flow and
that runs within 12 um of a channel gets a repeater in the channel halfway
along, whose second half keeps the wires' layers: 29 wires in run t45, and
no pin has been over the slew limit since (runs t45 to t50).

Power grid
----------

The top's grid is M1 and M2 rails, M5 and M6 straps outside the slices, M7
straps over the whole die, and an M8 and M9 mesh that is the top's supply pin
layer.

.. list-table::
   :header-rows: 1

   * - layer
     - top
   * - M5
     - 0.12 um, VDD and VSS every 4.32 um
   * - M6
     - 0.288 um, VDD and VSS every 5.4 um, not over the slices
   * - M7
     - 0.544 um, VDD and VSS every 10.8 um, also over the slices
   * - M8, M9
     - 1.6 um, VDD and VSS every 21.6 um, the supply pins

Near a slice's foot the routed slice's abstract leaves M6 open, and the
grid generator then runs an M6 strap straight across the slice. The
floorplan script cuts each such strap back to the channels and removes its
cuts over the slices.

Where an M7 strap crosses a slice's M6 supply wire of its net, the floorplan
script draws seven V6 cuts 0.078 um apart across the strap (69,440 for each
net over the four slices), because the grid generator makes none into a
0.032 um wire. Cuts between M6 and M7 straps are 0.078 um apart and between
M8 and M9 0.114 um apart, as the design rules ask.

The slice's abstract draws each M6 supply wire as one pin box for each M5
strap of its net that the wire crosses (39 a wire, 6,747 a net), each box
reaching halfway to the next strap. The slice's current enters its M6 wires
through the cuts at those straps, and a drop analysis of the top puts each
pin box's share of the slice's current at the box's middle. With one box a
wire, the analysis put 1.1 mA at the middle of a 0.032 um wire, 5 um from
the nearest M7 strap of its net, and read 8.09% of drop (run t32); with a
box a strap, the same layout read 1.19% on VDD and 1.23% on VSS.

The static IR drop limit is 2.5% of the supply per rail for both levels
together. It is split as 1.0% inside a slice, fed at its M6 pins, and 1.5%
in the top, fed at its M9 straps, with 5 mW for each SRAM. Sign-off's ir
group measures each level's share on its own: the slice's against its M6
pins (run s10), the top's against its M9 straps with the slices' current at
their pins.

Scan
----

Every flop but the synchronizers' first stages is a scan flop. The flow
swaps each DFFHQN for the SDFH of the same drive and threshold voltage after
the floorplan, under the same name, with ``SE`` on ``scan_en``. After global
placement it cuts each clock domain's flops into vertical strips of equal
count, one chain each, and runs each chain down the strip's west half and
back up its east half in bands of 5.4 um, so that it starts and ends near its
ports at the north edge. SDFH has only an inverted output, so every flop in a
chain inverts the shifted data. No chain ends on a synchronizer's first
stage, since those stay plain flops.

Every chain ends on a flop that its domain's synchronous reset clears, so
that ``scan_out`` is known after reset. The stitching finds these flops by
holding the reset pipeline at its value in reset and taking every flop whose
D input is then constant (278 in the slice). The flop of the chain nearest
the chain's end moves to the end, and a chain whose strip holds none takes
the nearest one from another chain. ``SCAN_RESETS`` names each domain's reset
port and its asserted level (``clk:rst_n:0`` in the slice).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - 0 to 7 in each slice, brought out at the top as 8s to 8s + 7
     - ``clk``
     - 2,889 or 2,890
   * - 32 to 38
     - ``clk``
     - 2,820 or 2,821
   * - 39
     - ``reg_clk``
     - 67

The four first stages (``u_core_reset_sync``, ``u_reg_reset_sync``,
``u_regs.u_ack_sync`` and ``u_regs.u_request_sync``) are off the chains. Each
level writes its chains, with first and last flop, to ``scan_chains.txt``
in its reports folder.

Clocks
------

Slice tree
~~~~~~~~~~

``clk`` enters the slice at its north edge over column 1. A tree of SLVT
buffers (BUFx24 at the root, BUFx4, BUFx8 and BUFx12f below) drives the
23,113 flops and the 99 clock gates, and balances the gated branches against
the free ones. It is held to 25 ps of skew and a sink slew of 60 ps at the
slow corner, which keeps sign-off's 60 ps at the typical corner well in
hand, and its wires are estimated as M5 (19 ohm/um) rather than with the
platform's single figure of 51 ohm/um.

Each SRAM's clock arrives about 40 ps before the mean clock of its 138
input flops at the fast corner, which covers the SRAM's 50 ps hold there.
The SRAM clock pins are taken off the clock before the tree is built,
because the tree builder would put them on a macro tree of their own. Each
is then hung on an inner net of the tree, one that drives no flop, through
a BUFx12f beside the SRAM that drives its 25 fF clock pin. A net farther
than 10 um from the pin feeds that buffer through a BUFx4f at the net's own
pin, so that the long wire loads neither the tree nor the SRAM's buffer.
About twenty nets near each SRAM are timed, directly and through the feed
buffer, and the one whose lead comes nearest 40 ps is kept. Every delay is
about 1.7 times longer at the slow corner, so the lead is larger there. The
SRAM inputs keep over 260 ps of setup slack with it.

.. list-table::
   :header-rows: 1

   * - figure (run s07)
     - slow (SS)
     - fast (FF)
   * - flops' clock arrival
     - 290.1 to 309.6 ps
     - 163.5 to 182.7 ps
   * - SRAM clock ahead of its input flops
     - 64 to 90 ps
     - 33 to 47 ps
   * - slowest clock pin slew
     - 34.6 ps
     -
   * - SRAM clock pin slew
     - 22 to 24 ps
     -

Once the tree stands, the constraints are read again, so that every port
delay counts from the registers' mean clock arrival, and the setup check
from ``scan_en`` is dropped for the rest of the flow. Sign-off's functional
mode holds ``scan_en`` low and scan shift runs at 5 ns, so its tree to
every flop need not meet 740 ps, while its hold and that of the chains
stay. Slews, setup and hold are then repaired at both corners with 10 ps of
hold margin.

Top tree
~~~~~~~~

``clk`` enters at the north edge's centre. The top's tree drives the band's
flops, the south strip's flops through the channels between the slices,
and the four slices' clock pins. The tree builder balances each slice's pin
against the insertion delay in the slice's timing view (188 to 201 ps at
the slow corner), so that the slices' flops and the top's flops are clocked
together. The eight top SRAMs come off the tree before it is built and hang
on it afterwards about 40 ps ahead of their input flops, by the same script
as the slice's. ``reg_clk`` drives only the register side of ``wse_regs``.

The placement regions keep other cells out, so the tree's leaf buffers of
the receive FIFOs and the switch first stood outside their regions, and
their wires gave clock pin slews up to 150 ps at the slow corner (run t24).
After the tree is built, each clock buffer whose loads all lie in one
region joins that region (about 850 buffers), and detailed placement moves
it inside.

The latency is high, about 550 ps to the latest flops at the slow corner,
because the south strip's flops lie about 700 um of wire from ``clk`` and
the slices add their own 200 ps inside. The slices' clock pins arrive at
about 325 ps.

The tree is built on estimated wires, and on the routed tree the south
strip's 2,144 registers, all behind one clock net that enters the strip,
were clocked about 53 ps ahead of the band's at the slow corner (run t32),
where sign-off allows the registers on port paths 37 ps (5% of the period)
from their mean. After detailed routing, the routed repair measures the
mean arrival of the strip's registers and of all other registers at the
slow corner on extracted wires, and puts BUFx4 cells one at a time in front
of the strip's loads of each net that enters it, while that brings the strip
nearer the mean. The layout tool's own evening-out of the routed tree
(``repair_clock_tree``) moved the tree's skew from 170.0 to 167.7 ps only and
cost 12 ps of setup (run t38), and is not used.

Once routed, the constraints are read again on extracted wires, so that the
port budgets count from the routed tree's mean arrival: the reference
register picked when the tree was built stood about 40 ps off it, and the
flow read +2.0 ps on the ports' paths where sign-off read -43.3 ps (run t32).
They are read once more after the strip's clock is balanced.

A last routed step mends late paths that the repair leaves. The tree was
built with 16,508 hold buffers, and on the routed tree many input paths
keep far more hold than they need while they miss setup: for each end that
misses setup, the hold buffers that feed it alone come out while its hold
at the fast corner keeps 6 ps, and in two more rounds one buffer at a time
further up, where every hold path through it keeps that margin; a hold
repair then mends any end left short. A clock gate at a late enable becomes
its SLVT twin of the same footprint, and a slow enable gets a buffer beside
its driver. Sign-off's setup went from -44.2 ps on 322 ends (run t45) to
-26.3 ps on 49 (run t50); the record is ``runs/t45_top_late_paths.rst``.

The routed stage ends with its last corrections on the figures of
sign-off's own extraction (``runs/t52_top_reference_view.rst``). The layout
tool's extraction reads the same routed layout differently: on run t50 the
south strip's long clock routes up to 14.5 ps earlier, and setup on long
wires several ps apart, so that its port clock step moved no register while
sign-off read 40.4 ps of port skew. The stage writes its layout as DEF, has
OpenROAD extract it with the platform's rules and cut resistances (the same
parasitics as sign-off's, net for net on run t50), reads them at both
corners with the constraints again, and then:

- port skew: each port register over 35 ps from the mean clock of all the
  clock's registers (as sign-off counts it) is corrected; a late one's leaf
  buffer grows a size at a time and then takes its input one level higher
  in the tree (in run t58 one leaf of 16 credit registers, from +40.4 to
  about +20 ps), an early one gets a BUFx2 in front of its clock pin.
  Moving late registers onto an earlier leaf nearby made that leaf later
  and was dropped (run t54);
- a clock gate whose enable misses the 9 ps margin is tried on a later
  clock, kept where its registers keep more slack than the enable had (the
  output gate, run t58);
- the last logic gate of a path under the margin moves beside its end
  where the path reached it by a detour at least twice as long as the
  direct way and 40 um longer; its input on the path takes the nearest
  driver up its buffers, and the buffers behind it come out. Stack 1's
  strip gate enable ran from its port 172 um west to an AO21 in a channel
  and 87 um back east, 358 um where 124 were needed: in a probe on run
  t58 the moved AO21 took that end from +0.5 to +97.0 ps. Without the
  first rule the step also moved an inverter on a 456 um path and took
  its repeaters out (-365 ps);
- one more round of hold buffers out of paths under the margin, then
  threshold voltage swaps and sizing, every cell of a path still under it
  (port buffers and end registers too) to its SLVT twin where hold keeps
  6 ps, and a hold repair of the ends that miss only.

The 9 ps margin covers the reference register of the port budgets, which
each timing session picks at the mean for itself: sign-off's was 4.2 ps
later than the flow's in run t55, and every input path read that much less
there. The route check reads the stage's last figures
(``5_2_reference.json``).

Routed slice
------------

The slice is routed on M2 to M6 with no router violation, and sign-off's
slack, clocks and electrical checks pass on it (run s07). Timing is on
extracted wires, one corner a session, in both modes.

.. list-table::
   :header-rows: 1

   * - figure
     - ``wse_slice``
   * - standard cells, without taps and fillers
     - 91,142, after 7,153 hold buffers were added
   * - design area
     - 26,650 um2, 60% of the core
   * - global route overflow
     - 0
   * - wire
     - 578,536 um, 44,157 um of it on M6
   * - setup slack, SS / TT / FF
     - +12.3 / +109.6 / +151.3 ps
   * - hold slack, SS / TT / FF
     - +25.7 / +15.1 / +8.5 ps
   * - clock skew, port skew
     - 23.2 ps, 8.9 ps
   * - clock pin slew at TT
     - 25.3 ps (limit 60 ps)
   * - M6 wire on a free track
     - none

.. image:: images/wse_slice_routed.png
   :width: 40%


Placed results
--------------

Timing is at the slow corner (SS, 0.63 V, 100 C) on estimated wires with
ideal clocks, against the placed goal of -37 ps at 740 ps, in the
functional mode with ``scan_en`` held low as sign-off holds it. Both levels end placement with a setup repair that leaves hold to the
clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - ``wse_slice``
     - ``wse``
   * - die
     - 168.912 x 267.84 um, 45,242 um2
     - 723.648 x 395.28 um, 286,044 um2
   * - synthesized cells
     - 78,452
     - 41,508 (with 4 slices and 8 SRAMs)
   * - run
     - s05
     - t17
   * - placed standard cells
     - 82,696
     - 75,116
   * - worst setup slack
     - +16.1 ps
     - -18.5 ps
   * - total negative slack
     - 0 ps
     - -90.0 ps
   * - SLVT share of the cells
     - 7.9%
     - 18.5%
   * - global route overflow
     - not run
     - 13,101 within the reserve (0.8% of the die over capacity)
   * - worst setup slack at global route
     - not run
     - -66.2 ps (TNS -10,177.3 ps)

The top is timed on the routed slice's views. Its paths from the slices'
outputs now meet with about 96 ps to spare, and its worst paths run from
the strip registers and the FIFOs' read selects to the switch's arbiters and
input registers. Those paths lose about 50 ps more on the global route's
wires, where the crossing's detours lengthen them.

.. image:: images/wse_slice_placed.png
   :width: 40%

.. image:: images/wse_placed.png
   :width: 100%

Routed top
----------

The top is routed on M2 to M7 with no router violation (runs t32 to t62).
In run t62 its routed stage ends at +9.03 ps of setup and +6.26 ps of hold
on sign-off's extraction, with a cell area of 207,513 um2. Sign-off reads
+9.6 ps of setup (SS) and +6.4 ps of hold (FF) on this layout and passes
every group but the levels group, which failed only because that build
held no sign-off run of the slice itself (run t62).

.. image:: images/wse_routed.png
   :width: 100%

Late changes
------------

Each late change is a stage on the routed base database, and
``make eco-slice`` and ``make eco-top`` build them. The stage applies the
change's patches (``eco/NAME``) to a copy of the tree under
``build/eco/NAME/src``, synthesizes the changed level from it, and carries
the base's scan flops, their kinds and the chains onto the new netlist: a
new flop takes the scan twin of its kind and joins the chain after the
flop whose name it shares most, which stands beside it. The routed base
then takes on the new netlist with every base cell held in place. Cells
and wires that still serve stay, new cells are placed beside their logic
and repaired where the change cost slack, and only the changed nets are
routed again. Each new flop is clocked from the leaf of the nearest base
register under the same clock gate, so the tree gains sinks and no cell.
The rows are filled again, and the flow's report and GDS steps write the
final views. The top is repaired further on sign-off's extraction, as its
base was, in the functional mode, and hold is repaired in scan shift.

The cells moved are counted against the placed cells that sign-off's
placement check counts (standard cells, taps, SRAMs and, at the top, the
slices, without fillers), and each change's sign-off configuration holds
them to 1% as a goal.

.. list-table::
   :header-rows: 1

   * - figure
     - change 1, slice (run e01)
     - change 2, top (run e04)
   * - placed cells (sign-off's count)
     - 91,552
     - 94,330
   * - cells added / removed / resized / moved
     - 453 / 43 / 0 / 0
     - 236 / 53 / 128 / 0
   * - nets rerouted
     - 681
     - 2,182
   * - flops added, leaf and chain
     - 3, leaves of ``u_datapath.u_accum_clock_gate``, chains 2 and 3
     - 12, leaves of the ungated ``clk`` beside each arbiter, chain 35
   * - equivalence with the changed RTL
     - proved (40 s)
     - proved (13 s)
   * - sign-off
     - SIGNOFF PASS (run r03), setup +12.3 ps, hold +8.5 ps
     - SIGNOFF PASS (run r03), setup +2.8 ps, hold +4.6 ps

The round-robin change needs one step more. Its netlist changes the
function of the select nets that the 2,048 switch multiplexers read, and
the routed top, taking it as it was, rebuilt every multiplexer in the
switch's crowded region (2,386 cells out, 2,183 in, 81,988 tracks of
overflow). The change's rectify step first drives every net of the base
whose function is an old select or grant from new logic in its old
driver's place, found by truth tables over the arbiters' registers, so
that the multiplexers stay where they are (run e02).

The top's stage takes the changed slice's own abstract before any edit. It
checks that outline and pins equal the base's, swaps the four slices to it,
and takes up every top net with a wire or via within a layer's spacing of
the changed slice's metal, so that the change routes that net again. At the
end of the stage it checks that no wire comes that close and that every net
taken up is routed. No top net came that close in run e04.

The frozen tree keeps the skew that the late paths see, and a repair round
that buffers and resizes moves wires, which made the change worse in run
e02. After its repair rounds the top's stage therefore ends with two steps
on sign-off's extraction:

1. Every cell on a path under 5 ps of setup is swapped to its SLVT twin
   where the hold at its pins keeps 3 ps in both modes, round after round
   until a round swaps nothing. A twin has the footprint and pins of its
   cell, so no cell or wire moves.
2. A setup repair to a 2 ps margin takes the ends that the twins leave,
   and is routed and read again on sign-off's extraction, at most three
   times while the worst end is under the margin. Routing the resized
   cells costs part of each round's gain.

In run e04 the twins left one end under zero,
``g_rx[3].u_rx.err_slot_owner``, because the twin of its worst start
register (``u_switch.g_slice[1].u_arbiter.busy``) would have kept only
1.8 ps of hold at its pins.

.. list-table::
   :header-rows: 1

   * - step, run e04 (sign-off's extraction)
     - worst setup
     - worst hold
   * - twins, five rounds, 138 cells
     - -12.22 ps
     - +4.57 ps
   * - setup repair, round 1
     - -1.76 ps
     - +4.57 ps
   * - setup repair, round 2
     - +0.40 ps
     - +4.57 ps
   * - setup repair, round 3
     - +3.08 ps
     - +4.57 ps

``make eco-picture ECO=NAME`` draws each change on its layout: the cells it
added in green, the cells that took another master (the SLVT twins) in
yellow, with the list of both in ``build/eco/NAME/final/cells.txt``, taken
from the base's and the changed DEF. Change 1's cells stand between the
first two SRAM columns, at the height of the lower row of SRAMs (run e01).
Change 2's new logic stands at the top edge of the switch region, beside
the arbiters, and its twins and resized cells lie along the late paths, in
the switch region and the receive regions (run e04). Standard cells are
not drawn at the top's scale.

.. image:: images/eco_slice_rne.png
   :width: 40%

.. image:: images/eco_top_round_robin.png
   :width: 100%

Open items
----------

Global route before detailed routing still leaves 3,486 tracks of overflow
at the top in run t62 (6,170 in runs t43 to t60), all within the router's
reserve, which detailed routing then fills without a violation. Run t61
built the activation store as two halves, each beside its own four SRAMs
with its words of both buffers, so that the store's read and write data no
longer cross the band (320 and 413 wires at the switch's sides against 879
and 945). At the same band and without regions for the halves, global route
left 717 tracks and -87.0 ps; the RTL change is kept in ``runs/`` until a
layout on it routes clean. Flat timing between registers across the levels
met at SS (+8.5 ps) and FF (hold +6.5 ps) on run t62. Every slack through an
SRAM rests on its typical-only view derated by 10%.

With ``scan_en`` free, as the flow's constraints leave it, the setup view
at 740 ps includes the scan enable's tree to every flop, which no mode times
and which no repair should chase.
