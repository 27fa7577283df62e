t61: the activation store in two halves, placed and globally routed
=====================================================================

Global route of the top left 6,170 tracks of overflow from run t43 on.
About 1,300 of the 3,350 wires across each side of the switch were the
activation store's read and write data, running between its logic at the
band's centre and its SRAMs at both ends. Run t61 tries the RTL change
that removes them (``runs/t61_act_store_halves.patch`` against commit
d122045; it is not in ``rtl/``): the stream is registered at its north
pins, and each half of the store, beside its four SRAMs, holds its words
of both buffers (even words west, odd words east), its write and read
paths and the beats to every slice. The bench passes all 12 runs with the
ports' timing unchanged, and the equivalence checker proves the new
netlist equal to the new RTL.

The wires across the switch's sides, counted from the structure:

.. list-table::
   :header-rows: 1

   * - group
     - before (west / east)
     - t61 (west / east)
   * - write data
     - 256 / 256
     - 35 / 128
   * - read data
     - 512 / 512
     - 0 / 0
   * - SRAM inputs and read gates; write buffer and index
     - 45 / 45
     - 11 / 11
   * - job pulses, REUSE, CBLOCKS
     - 0 / 0
     - 10 / 10
   * - beats and credits to the slices
     - 66 / 132
     - 264 / 264
   * - total
     - 879 / 945
     - 320 / 413

The same band (142.2 um), floorplan and regions as run t60, no region yet
for the halves, 4 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - t60
     - t61
   * - cells after synthesis
     - 41,482
     - 42,776
   * - placed worst setup (after detailed placement)
     - -192.4 ps
     - -64.3 ps
   * - worst setup after the clock tree
     - -157.8 ps
     - -69.6 ps
   * - global route overflow
     - 6,170 tracks
     - 717 tracks
   * - worst setup at global route / TNS
     - -101.6 ps / -60,086 ps
     - -87.0 ps / -12,526 ps

The overflow fell by 88% at the same band height, but neither it nor the
slack (-87.0 ps against 5% of the period, 37 ps) is yet where detailed
routing should start. The next step is the halves' placement regions,
then the band height that the new count allows. The congestion map and
the layout picture of this run were not drawn. The top stays on the base
of commit 3b19566 (run t60).
