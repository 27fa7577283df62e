t19 to t24: the switch's input multiplexers, a higher band and the top's clock tree
====================================================================================

Global route of t18 left 13,009 tracks of overflow. Sorted by place, nearly
half of it was vertical in the lowest 40 um of the band between x = 300 and
420 um, at the switch's region, and most of the rest horizontal beside the
switch and in the upper band's centre. Traced through buffers to named
registers, the nets there run from unnamed gates into
``u_switch.in_data``, the switch's input registers. Those gates are the 4:1
multiplexers in front of the registers (each combines the four stacks'
``head_data`` bit under the slice's select). Left outside the switch's
region, they lined its upper edge, and the 2,048 wires from them into the
registers ran down through the vertical tracks there.

Each variant below was placed and globally routed from t18's netlist, with
the slice's routed views, at four threads.

.. list-table::
   :header-rows: 1

   * - run
     - band
     - switch region
     - input multiplexers
     - overflow
     - die over 100%
     - WNS / TNS at global route
   * - t18
     - 117.2 um
     - 100 x 35 um
     - outside
     - 13,009
     - not read
     - -82.1 / -9,044.8 ps
   * - b142
     - 142.2 um
     - 100 x 35 um
     - outside
     - 10,369
     - 0.6%
     - -93.8 / -22,618.6 ps
   * - s160x35
     - 142.2 um
     - 160 x 35 um
     - outside
     - 10,987
     - 0.6%
     - -108.3 / -46,671.6 ps
   * - s160x50
     - 142.2 um
     - 160 x 50 um
     - outside
     - 6,414
     - 0.4%
     - -106.2 / -28,666.0 ps
   * - t19 (A)
     - 142.2 um
     - 160 x 50 um
     - in the region, two levels
     - 7,304
     - 0.2%
     - -103.0 / -28,913.2 ps
   * - B
     - 142.2 um
     - 200 x 45 um
     - in the region, two levels
     - 10,099
     - 0.4%
     - -159.0 / -18,138.2 ps

The higher band took the horizontal overflow in the band's foot from 4,524
to 2,722 tracks, and left the vertical overflow at the switch as it was
(about 4,900). A larger region alone moved that vertical overflow to the
region's upper edge (2,837 tracks there in s160x50). With the multiplexers
in the region (t19) the vertical overflow at the switch fell to 83 tracks,
and the head data now run horizontally into the region, so the total stayed
near 7,000 but the share of the die beyond what detailed routing can fill
halved. The wider region B spread the band's foot too thin for the receive
regions beside it. t19's settings were kept: band 142.2 um, switch region
160 x 50 um with the multiplexers in it (``SWITCH_INPUT_LEVELS = 2``, 4,265
cells).

t20: a new synthesis
--------------------

The netlist of t17 to t19 (41,508 cells, 118,948 um2) did not come out of
synthesis again. The same committed files now give 41,632 cells and
123,827 um2, with the hold-off of the assertions in the RTL or without it,
at four or eight threads. That netlist, with t19's settings, placed at
+24.2 ps, and its global route left 2,629 tracks of overflow, all within the
reserve, with 0.1% of the die beyond what detailed routing can fill:

.. code-block:: text

   [INFO GRT-9010] 2438 gcell edges exceed the adjusted capacity by 2629 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (534.7, 4.6) (536.9, 6.8) um: 118% of what detailed routing can fill; 0.1% of the die is above 100%.
   worst slack max -97.4
   tns max -6027.2

What remains is horizontal in the band's foot beside the switch (948
tracks), in the south strip at the outer ends of slices 1 and 2 (665), and
in the upper band (452).

Two tries at the south strip were taken back. t22 raised the strip from
10.24 to 15.12 um: overflow 2,309, but setup at global route fell to
-210.3 ps (TNS -99,387.8 ps). t23 moved each port register after global
placement to the x of its pin: the strip cleared, but the 2,048 M7 wires to
the receive FIFOs then came up across the whole slice and turned at the
band's foot, and overflow rose to 21,005 tracks (1.0% of the die beyond
capacity).

Clock tree
----------

The top's tree takes the SRAMs' clock pins off before it is built and hangs
each on a tree net about 40 ps ahead of its input flops afterwards, as the
slice's does. The four slices' clock pins stay on the tree, which balances
them against the insertion delay of the slice's timing view (188 to 201 ps
at the slow corner). On t19's placement the flops came out between 472 and
632 ps (slow corner, late) and setup repair ended at -124.5 ps. On t20's:

.. code-block:: text

   clock tree: setup at the slow corner
   clk                                   -42.52
   clock tree: hold at the slow corner
   clk                                    11.92
   clock tree: hold at the fast corner
   clk                                     3.38
   tns max -550.83

The tree's latency is high because the south strip's flops, about 700 um of
wire from ``clk`` at the north edge's centre, and the slices' own insertion
delay set it.

t24 is t20 rebuilt in the main build at eight threads; its placement and
global route gave exactly t20's figures.

t24: the first detailed route of the top
----------------------------------------

Global route after the clock tree left 8,780 tracks of overflow, and its
repair at first put 42,374 buffers on 41,661 nets. Most were the layout
tool's cures against switching neighbours (``RSZ-9972``: 17,281 nets into
or over blocks that need sharper edges), which no sign-off limit asks for.
Incremental routing then overflowed everywhere and setup fell to
-1,457.5 ps. With those cures turned off (``tools/hooks/noise_cures.tcl``),
repair put in 1,490 buffers and 20,380 hold buffers, and global route ended
at 7,300 tracks of overflow, all within the reserve.

Detailed routing did not close:

.. code-block:: text

   [WARNING DRT-9910] 264742 violations are left after 2 rounds; this layout does not close.
   [INFO DRT-9984] Why: 116333 nets met in far more places than rounds can part.

.. list-table::
   :header-rows: 1

   * - place
     - violations
   * - channels between slices, M7
     - 115,722
   * - band, M2 to M7 and vias
     - 99,161
   * - channels, other layers
     - 24,298
   * - over the slices
     - 13,600
   * - south strip
     - 11,961

The shorts in the channels were on repeater chains: setup and slew repair
had buffered the strip-to-FIFO nets that run unbuffered on M7 over their
slice, and since no buffer can stand over a slice, each buffered net went
down a channel instead. About 2,000 such nets met in channels of 12 um.
Those nets are now kept from repair (``set_dont_touch`` in
``tools/hooks/long_nets.tcl``).

The clock tree of t24 gave clock pin slews up to 150.3 ps at the slow
corner, at 1,516 flops of the receive FIFOs and the switch. Their leaf
buffers stood outside the placement regions, which the placer keeps other
cells out of. The tree's completion now adds each clock buffer whose loads
all lie in one region to that region (846 buffers), and on t24's placement
(t26) the slowest clock pin slew fell to 49.6 ps and the latest flop clock
from 618.6 to 556.4 ps, with setup after the tree's repair at -70.7 ps.
A try with receive regions of 80 x 45 um in place of 80 x 30 um (t25) placed
at -78.3 ps against +24.2 ps and was dropped.

t27 to t31: long wires kept whole, and the first routed top
-----------------------------------------------------------

Keeping the strip-to-FIFO nets from repair (t27) left each strip register
driving its 270 um wire itself: 81 fF at a slew of 1.3 ns, and setup at
-369.8 ps after the tree. Scan flops are barred from resizing, so the hook
now puts a BUFx12f beside each register, in its strip region, and keeps the
buffer's wire from repair (t28). Global route of the placement then fell to
230 tracks of overflow, but detailed routing still left 244,126 violations,
124,109 of them M7 in the channels beside slices 1 and 2: the inverter at
the far end of each wire had been placed near the strip, and repair
buffered its net to the FIFO down the channels. In t29 that inverter joins
the region of its loads (2,046 of 2,048).

t29 routed with no router violation in 2 minutes 20 seconds:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Design area 208058 um^2 69% utilization.

Its placement came out at -11.4 ps and global route of the placement at
7,874 tracks of overflow (the far-end inverters crowd the receive regions),
all within the reserve. After the tree and repair, global route left 5,733
tracks, still within the reserve, and the slowest clock pin slew was
76.8 ps at the slow corner. The flow's final report read -72.6 ps of setup
and -7.1 ps of hold.

t31 repairs t29's routed layout on extracted wires before fill
(``flow/scripts/routed_repair.tcl``, three rounds, routed clean after each):

.. code-block:: text

   [INFO RCX-0911] Round 3 kept: setup slack -27.488, total -199.930, hold slack 10.081, pins at or over limits 193.

The worst path left runs from ``d2d3_rx_valid`` to the enable of stack 3's
strip clock gate. The gate's clock arrives at about 250 ps, against a mean
register arrival of about 507 ps from which the port budget counts, so the
enable loses about 257 ps to the tree.

t32: the slice's views on extracted wires
-----------------------------------------

Flat timing of t31 (``make flat-timing``) failed at the slow corner in the
functional mode by -172.3 ps, on paths from the slices' outputs into the
top's registers, and read each slice's clock insertion as 276 ps (clock pin
at 289.0 ps, ``u_wr.err_stack[1]`` at 565.5 ps), where the slice's timing
view said 188 to 201 ps. The view script ran the extraction without
handing it to the timer, which takes extracted wires only from a SPEF file,
so the views had no wire delays. With the SPEF read back, the slow view's
clock insertion is 270 to 287 ps.

t32 is the top rebuilt from synthesis on the corrected views (41,494
cells). Ideal clocks now see each slice's outputs 270 ps late, so placement
read -135.8 ps. Once the tree balanced the slices' pins (346 to 363 ps at
the slow corner) the repair after the tree reached -70.7 ps, global route
before detailed routing left 8,108 tracks of overflow, all within the
reserve, and the routed repair closed it:

.. code-block:: text

   [INFO RCX-0911] Round 1 kept: setup slack -10.904, total -695.727, hold slack 10.077, pins at or over limits 326.
   [INFO RCX-0911] Round 2 kept: setup slack 2.124, total 0.000, hold slack 10.108, pins at or over limits 323.
   PASS  detailedroute__route__drc_errors   0
   PASS  finish__timing__setup__ws          2.0 ps
   PASS  finish__timing__hold__ws           10.1 ps

The routed top holds 99,095 standard cells besides taps and fill, about
26,800 of them hold buffers, at 68.7% of the core with the slices and SRAMs.
The slowest register clock pin slew after the tree was 42.7 ps at the slow
corner.

t33: drivers and port buffers kept, taken back
----------------------------------------------

Sign-off of t32 (see ``t32_top_signoff.rst``) found 1,065 pins over the
slew limit, the far ends of the strip-to-FIFO wires, whose BUFx12f drivers
repair had sized down to BUFx4, and no buffer on ``m_axis_res_tready``. t33
kept the drivers (``setDoNotTouch``) and every port buffer
(``set_opt_config -keep_port_buffers 1``). It routed clean, global route
before detailed routing left 3,662 tracks of overflow within the reserve,
and the flow's final report read -1.5 ps of setup and +10.0 ps of hold.
Sign-off's electrical and slack groups on t33:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 1037 pins over; worst _058832_/C2 0.6944 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.11869 ns (at least 0), g_rx[0].u_rx.strip_data[3]$_DFF_P_/QN to u_switch.g_slice[0].u_arbiter.request[0]$_DFF_P_/D; 197 of 43201 endpoints miss

The port buffer check passed, but the far ends stayed over the limit with a
BUFx12f driving them: the 276 um wire's own resistance sets their slew, so
a stronger driver can't mend it, and the flow's estimate of these wires is
far kinder than sign-off's extraction (-1.5 ps against -118.7 ps on the
same kind of path). Setup got worse, so t33's settings were taken back. The
wires need a wider rule or a repeater halfway, which needs room over the
slices that the floorplan doesn't give; that is open.
