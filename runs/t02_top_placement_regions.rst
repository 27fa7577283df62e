t02 to t04: placement regions at the top
========================================

These runs placed the top in its floorplan (slices on the south strip, band
above, SRAMs at the band's ends) with timing-driven global placement. Timing
is at the slow corner on estimated wires with ideal clocks. Unless marked
"functional", ``scan_en`` is free, as the flow's constraints leave it.

In t02 nothing but the pins guided the units. The port registers, the
receive FIFOs and the SRAM read registers spread over the strip, the
channels and the band, and the worst path ran from a FIFO's read select
through a chain of 20 buffers to the switch:

.. code-block:: text

   Startpoint: g_rx[2].u_rx.data_select[1]$_DFFE_PP_
   Endpoint: u_switch.in_data[797]$_DFF_P_
                            -293.8   slack (VIOLATED)

For t03 each stack's port and credit registers were held in the strip under
its slice, and its receive FIFO in the band above it. The placer keeps every
other cell out of a region, and the FIFO regions covered the whole band, so
the activation store and the result path went into the channels and the
strip, and SRAM read data ran 700 um to their registers:

.. code-block:: text

   Startpoint: u_act_store.g_sram[4].u_sram.u_ram (rd_out[51])
   Endpoint: u_act_store.g_sram[4].data[51]$_DFF_P_
                           -3063.0   slack (VIOLATED)

For t04 the regions were cut to what their cells need: 80 x 30 um for each
FIFO at the foot of the band on the side toward the switch, and 100 x 35 um
for the switch and credit manager over the channel between slices 1 and 2.
The remaining misses were the beats from the strip registers to the FIFOs,
which repair had buffered through the channels, and the SRAM read registers,
which still sat at the activation streams.

.. list-table::
   :header-rows: 1

   * - run
     - regions
     - WNS
     - TNS
     - WNS functional
   * - t02
     - none
     - -293.8 ps
     - -214,105 ps
     - not measured
   * - t03
     - strip and band, covering the band
     - -3,063.0 ps
     - -6,425,060 ps
     - not measured
   * - t04
     - strip, FIFO and switch, sized
     - -171.6 ps
     - -17,629 ps
     - -61.2 ps

Not checked: hold (the clocks are ideal), routing.
