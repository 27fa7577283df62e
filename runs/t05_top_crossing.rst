t05 to t10: the top's switch crossing at global route
=====================================================

For t05 the top kept the regions of t04 and added three things. Each stack's
beats from the strip registers to the FIFO (4,096 nets) are held to M7, so
that repair treats them as the unbuffered M7 run over the slice that the plan
has, in place of the chains of buffers through the channels that t04 built.
Each activation SRAM's read register stays in the 10 um channel on its pin
side. The setup repair after placement holds ``scan_en`` low, as sign-off's
functional mode does: with ``scan_en`` free, its tree to every flop of the
die is timed at 740 ps, which no mode asks for (shift runs at 5 ns).

.. list-table::
   :header-rows: 1

   * - run
     - WNS functional
     - TNS functional
     - WNS with scan_en free
     - overflow
     - die over 100%
   * - t04
     - -61.2 ps
     - -719.4 ps
     - -171.6 ps
     - not routed
     -
   * - t05
     - -12.8 ps
     - -111.5 ps
     - -735.9 ps
     - 259,427
     - 10.6%
   * - t06
     - -143.3 ps
     - -22,781.6 ps
     - -755.7 ps
     - 575,764
     - 14.9%
   * - t07
     - -96.2 ps
     - -5,258.7 ps
     - -527.3 ps
     - 247,044
     - 12.5%
   * - t08
     - -36.4 ps
     - -446.0 ps
     - -695.1 ps
     - 122,858
     - 8.4%

t05's functional misses are 17 bits of the result assembly's lane data and
three SRAM write enables, all under 13 ps. Its SLVT share is 18.1% of 70,044
cells.

Global route of t05 (M2 to M7, the platform's 25% adjustment) overflows:

.. code-block:: text

   Layer   Resource    Demand   Usage (%)   Max H / Max V / Total Congestion
   M2       1870283    961048     51.39%        7 /  0 /  56623
   M4       1870025   1163785     62.23%        8 /  0 /  59848
   M6       2433562   1106658     45.47%        9 /  0 /  73501
   M7       4311294   1211897     28.11%        0 / 14 /  35168
   Total   14982118   6263229     41.80%       24 / 54 / 259427
   Tightest area (368.2, 273.6) (370.5, 275.9) um: 517% of what detailed
   routing can fill; 10.6% of the die is above 100%.

Of the overflow in the 20,000 gcells that the congestion report lists,
half is horizontal in the band's centre (63,312), and most of the rest is
vertical in the channels (19,065) and over the tops of the slices next to
the switch. The guides that cross the switch's west and east sides (x =
311.9 and 411.8 um) count the demand at the crossing:

.. list-table::
   :header-rows: 1

   * - layer
     - tracks across the band at one side
     - guides at 311.9 um
     - guides at 411.8 um
   * - M4, band
     - 1,879
     - 2,666
     - 2,703
   * - M6, band (less the straps)
     - about 1,180
     - 1,616
     - 1,733
   * - M2, band (shared with the cells' pins)
     -
     - 2,640
     - 2,895
   * - M6 over the slices (free tracks)
     - 1,395
     - 770
     - 726

The nets that cross either side come from the switch (2,231), the four
receive FIFOs (3,401, of which those of stacks 1 and 2 include their own
inner nets, since their regions touch the sides), the activation SRAMs' read
data (846) and write data (491), the slices' outputs (about 470) and
``scan_en`` (86). The plan counted 2,048 flit wires and about 450 others.
The activation store's read and write data, which must reach both ends of
the band from the streams and the AXI port at the centre, add about 1,300
that it did not count. The free M6 tracks over the slices are barely half
used, because the router reaches them only by leaving the band.

t06 stretched the switch's region over the band's whole height to widen the
crossing. The other units were pushed out of the centre, the overflow more
than doubled and timing got worse.

In t05 the overflow sat in the lowest 40 um of the band, where the switch's
region (35 um high) and the FIFO regions beside it took every wire, and the
upper band was nearly free. t07 made those regions taller (switch 100 x 60
um, FIFOs 60 x 50 um) and kept the FIFO regions clear of the switch's. The
overflow moved to the top of the band, where the activation store and the
result assembly were pushed, and the die over capacity grew to 12.5%.

t08 went back to t05's sizes (switch 100 x 35 um, FIFOs 80 x 30 um) but kept
the FIFO regions clear of the switch's; in t05 those of stacks 1 and 2
overlapped it by 44 um. That halved the overflow and met the placed goal:

.. code-block:: text

   Total   14979647   6116990   40.84%   24 / 36 / 122858
   Tightest area (352.3, 272.5) (354.5, 274.7) um: 448% of what detailed
   routing can fill; 8.4% of the die is above 100%.

.. list-table::
   :header-rows: 1

   * - guides across a side of the switch
     - t05 west
     - t05 east
     - t08 west
     - t08 east
   * - M4, band (1,879 tracks)
     - 2,666
     - 2,703
     - 2,176
     - 2,103
   * - M6, band (about 1,180 tracks)
     - 1,616
     - 1,733
     - 1,210
     - 1,270
   * - M6 over the slices (1,395 free tracks)
     - 770
     - 726
     - 425
     - 358

t08's regions stand. Its functional misses are 16 bits of the result
assembly's lane data, two arbiter requests, two credit slots and two SRAM
write enables, the worst -36.4 ps. Its SLVT share is 15.9% of 72,132 cells.

t09 and t10 repeat t08 on the slice views of s04 and s05. Their overflow
is about the same (117,925 and 129,380, 8.0% and 8.4% of the die), but
their worst paths now start at the slices' outputs:

.. code-block:: text

   Startpoint: u_slice0 (rising edge-triggered flip-flop clocked by clk)
   ...  310.7  310.7 v u_slice0/res_valid (wse_slice)
   ...
   Endpoint: u_result.line_full[1]$_DFFE_PP_
                            -100.0   slack (VIOLATED)

In s04 a hold buffer drove ``res_valid``, which gave 341 ps of clock to
output in t09. In s05 that buffer is gone and the slice itself meets the
pin with 100 ps to spare at its 4 fF load, but its timing view still has a
second clock arc for each of its 120 registered outputs, 257 to 289 ps at
small loads, and the top times against the slower one. Which path inside the
slice that arc stands for is not yet known: a view written in a session of
its own from a later placement of the slice has the two arcs within 4 ps of
each other (129 and 133 ps for ``res_valid`` at the smallest load). t10 is the placement of the
present scripts: -100.0 ps and -1,386.6 ps in the functional mode, 15.8%
SLVT of 68,838 cells.

Even in t08 the crossing is over capacity at global route on M4 (2,176
guides for 1,879 tracks), which is the risk DR-11 named. Not tried yet: a higher band, signal routing on M8 in the band, the
activation streams and their SRAMs split by side, and a routability-driven
density for the band's centre. Not checked: detailed routing, hold, clock
tree, the fast corner.
