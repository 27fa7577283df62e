t11 to t17: a higher band and the crossing at global route
===========================================================

Global route of t08 to t10 overflowed at the switch crossing, with about
3,350 guides on M4 and M6 across each side of the switch against about
3,060 tracks. For t11 the band was raised from 90.2 um to 117.2 um, which
gives 3,980 tracks on those two layers at each side, 84% of that count. The
die became 723.648 x 395.28 um. Every run from t11 on is timed on the routed
slice's views (written at 00:38 from the slice's routed database), and each
was global-routed from its placement with the platform's 25% reserve on
every layer. Timing is functional (``scan_en`` low) at the slow corner with
ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS / TNS placed
     - WNS / TNS global route
     - overflow
     - die over 100%
   * - t10
     - band 90.2 um
     - -100.0 / -1,386.6 ps
     - not timed
     - 129,380
     - 8.4%
   * - t11
     - band 117.2 um
     - -26.5 / -320.9 ps
     - -285.9 / -168,684.9 ps
     - 23,464
     - 1.4%
   * - t12
     - t11 with 10% reserve on M4 and M6
     - as t11
     - -338.5 / -124,997.0 ps
     - 15,011
     - 4.9%
   * - t13
     - no rows in the top 40 um of the channels
     - +30.7 / 0 ps
     - -173.6 / -144,972.5 ps
     - 12,365
     - 1.3%
   * - t14
     - FIFO read multiplexer in the FIFO regions
     - -41.2 / -442.2 ps
     - -82.3 / -7,911.1 ps
     - 12,010
     - 0.7%
   * - t16
     - t14 with the gates in front of the switch in its region
     - +9.9 / 0 ps
     - -147.4 / -26,880.7 ps
     - 13,475
     - 1.2%
   * - t17
     - t14 with the M6 straps off the slices
     - -18.5 / -90.0 ps
     - -66.2 / -10,177.3 ps
     - 13,101
     - 0.8%

The placed figures are those of the setup repair at the end of placement.

In t11 the overflow left the band's centre. A quarter of what the router
listed was vertical in the channel between slices 1 and 2, just under the
switch, where 1,438 buffers stood in the channel's top 40 um. They are the
repair's buffers on the switch's and the FIFOs' nets, which may not go into
those regions and took the nearest free rows. A placement blockage can't
clear that area, because the taps and end caps stay under it and detailed
placement then fails. For t13 the rows, taps and end caps in the top 40 um
of the three inner channels are removed after tap insertion, and the
channels' overflow went to nothing.

In t13 two thirds of the overflow was vertical at the top of the switch's
region. Of the nets that crossed that edge near the centre, 800 ran from
unnamed cells and buffers above the switch into it. Among those cells are
the FIFOs' read multiplexers, which synthesis left without the FIFO's name,
so that the region patterns missed them. t14 adds to each receive region every unnamed
cell whose inputs all come from the region, up to four levels deep (about
1,580 a stack). The overflow fell a little, the die over capacity halved,
the routing demand fell from 5.92 to 5.43 million, and
the worst path at global route went from -173.6 to -82.3 ps. About 1,300
nets still cross that edge in t14, nearly all from unnamed AO221 gates in
front of the switch's input registers, whose inputs also come from the
switch's own selects.

Two tries were taken back. t12 kept only 10% of M4 and M6 in reserve in
place of 25%, in the global-route setup. The overflow fell by a third but
the share of the die beyond what detailed routing can fill rose from 1.4%
to 4.9%, so it only hid the demand. t16 also put the unnamed gates that
drive only the switch into the switch's region (4,261 cells, two levels).
Overflow, the die over capacity and timing at global route all got worse.
Those gates each combine the data of several stacks (a rule that gave each
to the first FIFO it reads would have put 2,040 of them into stack 0's
region), so they can't follow a single FIFO either.
A run of 150 rounds in place of 50 changed nothing (t15, not listed), since
the router stopped after 23 rounds either way.

For t17 the top's grid was mended. The routed slice's abstract leaves M6
open near the slice's foot, and the grid generator drew three M6 straps
right across all four slices, over the slices' own M6 supply wires. The
floorplan script now cuts them back to the channels. The port buffers that
placement adds had no supply connection (80 pins), so placement now ends by
connecting them. A repeat of t14 before those two changes gave exactly its
figures.

Global route of t17:

.. code-block:: text

   Layer   Resource    Demand   Usage (%)   Max H / Max V / Total Congestion
   M2       2413460    877187     36.35%        2 /  0 /  1924
   M4       2371527   1115837     47.05%        2 /  0 /  3734
   M6       4576668   1086610     23.74%        2 /  0 /  1915
   M7       4621124   1114454     24.12%        0 /  2 /  1879
   Total   19594307   5410248     27.61%        6 /  8 / 13101
   [INFO GRT-9010] 12230 gcell edges exceed the adjusted capacity by 13101
   tracks; all have free tracks.
   Tightest area (365.9, 312.4) (368.2, 314.6) um: 120% of what detailed
   routing can fill; 0.8% of the die is above 100%.

.. list-table::
   :header-rows: 1

   * - guides across a side of the switch
     - t10 west
     - t10 east
     - t17 west
     - t17 east
   * - M4, band (1,879 tracks in t10, 2,441 in t17)
     - 2,149
     - 2,037
     - 1,699
     - 2,001
   * - M6, band (about 1,180 tracks in t10, 1,538 in t17)
     - 1,231
     - 1,260
     - 1,030
     - 1,258
   * - M2, band
     - 2,097
     - 2,172
     - 1,846
     - 2,301
   * - M6 over the slices (1,395 free tracks)
     - 399
     - 385
     - 252
     - 208

At the east side, the busier one, the crossing uses 82% of its M4 and M6
tracks. What is left of the overflow lies in the router's reserve: 36% of
it is vertical just above the switch's region, 25% horizontal in the foot
of the band beside it, where the receive regions are, and 15% horizontal in
the upper band's centre.

The worst paths at placement run from the strip registers to the switch's
arbiters (``g_rx[0].u_rx.strip_valid`` to
``u_switch.g_slice[0].u_arbiter.request[0]``, -18.5 ps), 16 ends in all. On
the global route's wires the FIFOs' read selects to the switch's input
registers come first:

.. code-block:: text

   Startpoint: g_rx[2].u_rx.data_select[2]$_DFFE_PP_
   Endpoint: u_switch.in_data[629]$_DFF_P_
                             -66.2   slack (VIOLATED)
   Startpoint: g_rx[2].u_rx.strip_data[2]$_DFF_P_
   Endpoint: u_switch.g_slice[3].u_arbiter.request[2]$_DFF_P_
                             -64.0   slack (VIOLATED)

The routed slice's views change the paths from the slices. ``res_valid``
now has two clock arcs of 230 and 246 ps at the smallest load, and the
view's clock insertion delay (about 188 ps) moves them earlier, so the worst
path from a slice output met with 96.4 ps to spare in t14 where t10 missed
by 100.0 ps. With ``scan_en`` free the placed WNS is -657.8 ps, from its tree.

The activation store's read and write data still cross the centre (about
1,300 wires, 846 read and 491 write at t05). Keeping them off the crossing
would need the store built as two halves, each SRAM buffer with the streams
that fill it and its share of the AXI reads at its own end of the band,
which is a change to its RTL. That would take most of those 1,300 wires
off the switch's sides.

The floorplan check passes all twelve items on t17's DEF, and sign-off's
early run passes lock, placement, exceptions, constraints and SDC (verdict
PARTIAL, as an early run must be).

Not checked: detailed routing, hold, the clock tree, the fast corner, and
timing repair on the global route's wires.

t18: chain ends on reset flops
------------------------------

t18 is t17 with the top's own chains ending on flops that the synchronous
resets clear (``SCAN_RESETS``), as the slice's already do, and with the
slice's routed views after its clock feed nets were renamed. Placement came
out at -16.6 ps worst and -75.0 ps total, global route at -82.1 ps and
-9,044.8 ps with 13,009 tracks of overflow, all within the router's reserve.
The four-state reset check of the placed top, which had found ``scan_out``
unknown in 18 of 40 bits, now passes:

.. code-block:: text

   reset check: 1408 of 1408 samples known
   reset check: wse netlist PASS (2.5 s)

The floorplan check passes all twelve items.
