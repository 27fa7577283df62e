s01: first synthesis of the slice
=================================

The first synthesis of ``wse_slice`` at ``LANES`` = 128 replaces the plan's
estimates. It ran at the slow corner with LVT, RVT and SLVT cells, registers
kept as written, and the functional constraints with ``scan_en`` free.

.. code-block:: text

   cells 78452
   registers 23113
   area 23324.231
   FLOW-040 ... the clock of 740 ps is met with 7 ps to spare, by an estimate of the layout

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - measured
   * - cells
     - 72,000
     - 78,444 standard cells and 8 SRAMs
   * - flops
     - (4,600 in the activation registers alone)
     - 23,113
   * - standard cell area
     - 12,200 um2 with scan flops
     - 12,317 um2, 14,002 um2 once every flop is a scan flop
   * - mean cell area
     - 0.17 um2
     - 0.157 um2, 0.178 um2 with scan flops
   * - SLVT share
     - at most 35%
     - 12.5%

The count is 9% over the plan, so ``LANES`` stays 128. The outline is set
from the measured area with the scan flops (0.0729 um2 more for each
SDFHx1 than its DFFHQNx1) and the SRAMs at their LEF size (11,236 um2):
25,238 um2 at 56% is 45,068 um2, and 1:1.6 gives 167.8 x 268.5 um. On the
grids that the slice needs (0.432 um in x, 8.64 um in y) the die is
168.912 x 267.84 um, whose core of 167.832 x 266.76 um is 56.4% utilized.

Not checked here: equivalence of this netlist to the RTL, and sign-off's
RTL check of the kept registers.
