t01: first synthesis of the top
===============================

The top was synthesized with the four slices as black boxes timed by the
slice's slow view (from its placement, so with an ideal clock inside), and the
activation store's eight SRAMs as macros.

.. code-block:: text

   FLOW-040 41508 cells, 19813 of them registers, area 118948.0; the clock of
   740 ps is met with 0 ps to spare, by an estimate of the layout

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - measured
   * - the top's own cells
     - 28,000
     - 41,496 standard cells
   * - flops
     -
     - 19,813, of which 4 are synchronizer first stages
   * - standard cell area
     - 4,800 um2
     - 7,925 um2, about 9,370 um2 once the flops are scan flops
   * - SLVT share
     - at most 35%
     - 1.2%

The top is 48% over its first-cut estimate but within its limit of 56,000
cells. Most of the difference is flops: the four receive FIFOs alone hold
8,192 of them and the activation streams and result assembly another 5,000.
The area in the report counts the slices by their timing view and the SRAMs
by their Liberty area. Not checked: equivalence of this netlist.
