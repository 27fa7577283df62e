s02 to s05: first placements of the slice
=========================================

The slice was placed in its new outline with timing-driven, routability-driven
global placement at a target density of 0.62, the stock repair of slews and
capacitances, and detailed placement. Timing is at the slow corner on
estimated wires with ideal clocks.

s02 missed the placed goal (-37 ps). Its failing endpoints were 21 bits of
the accumulator's window shift and four registers of the block reductions:

.. code-block:: text

   Startpoint: u_datapath.g_column[3].u_block_reduce.block_exponent[1]$_DFF_P_
   Endpoint: u_datapath.u_accum.window_shift[19]$_DFF_P_
   ...   145.14  145.14 ^ ...block_exponent[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   ...                    (19 more gates)
                                -54.92   slack (VIOLATED)

The path runs from column 3's block exponent at the foot of the column to
the accumulator in the row below, through the maximum of the four block
exponents and the shift that each block's sum takes. About 590 ps of it is
logic, and the start flop drives a long wire with a slow RVT scan flop.

For s03 a setup repair was added after detailed placement, before any clock
tree, with hold left for the tree. It resized 52,169 cells (23,669 of them
to another threshold voltage), rebuilt 541 cones of logic and removed more
buffers than it added.

.. list-table::
   :header-rows: 1

   * - run
     - WNS
     - TNS
     - worst hold (ideal clocks)
     - failing endpoints
     - SLVT share
   * - s02
     - -54.9 ps
     - -801.2 ps
     - -11.2 ps
     - 25
     - not measured
   * - s03
     - +26.3 ps
     - 0.0 ps
     - -6.2 ps
     - 0
     - 9.5% of 82,498 cells

For s04 the setup repair holds ``scan_en`` low, as sign-off's functional
mode does, because with it free the repair also chased the scan enable's
tree to every flop at 740 ps, which no mode times (shift runs at 5 ns). In
the functional reading s04 ends at +24.0 ps with no failing endpoint, and
8.5% of its 82,515 cells are SLVT. With ``scan_en`` free the same placement
reads -434.3 ps, all of it on the scan enable's tree.

The detailed placement stage names no barred cells, so the repair of s03
and s04 had used 24,571 of the platform's small cells and hold buffers,
among them the hold buffer that drove ``res_valid``. s05 bars them in the
repair too. It ends at +16.1 ps with no failing endpoint, and 7.9% of its
82,696 cells are SLVT.

The block reductions' partial sums and the accumulator's row sum now have
the least margin (16 to 24 ps), and the block exponents' way to the window shift
is the one to watch after the clock tree. The hold misses are at the SRAM
inputs, which the early SRAM clock of the clock plan is meant to cover. Not
checked: routing, clock tree, the fast corner's setup, and equivalence after
the rebuilt cones.
