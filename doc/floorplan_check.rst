Floorplan check
===============

The floorplan check holds each placed level of Tarim-WSE, and the layout
settings it was built from, to the floorplan and scan targets of the
*Tarim-WSE physical plan*. It is a Tcl script for OpenROAD that reads the
placed DEF of one level with the ASAP7 technology and cell LEFs, the SRAM LEF
and, at the top, the slice LEF. It prints one line per check with PASS or
FAIL and the figure it measured, then a summary line, and it exits non-zero
when a check fails or when an input is missing or can't be parsed. Placement
legality, tap cells and DRC are checked by sign-off and are not repeated
here. The supply check only asks that every cell's and macro's supply pins
are on a supply net at placement, so that CI sees an unconnected supply
before the layout is routed.

Running the check
-----------------

The check reads the DEF in each level's ``final`` folder. ``make
final-wse_slice`` and ``make final-wse`` write it from the placed stage,
and ``make flow`` writes it from the routed layout at its end; ``make
checks`` runs the check on the routed layouts:

.. code-block:: sh

   make final-wse_slice
   make floorplan-check-slice
   make final-wse
   make floorplan-check-top

Each level takes about ten seconds. The full output goes to a log named after
the DEF in ``build/fpcheck/``, and the result lines are shown on the
terminal. You can point a run at another copy of a view with these make
variables:

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``CHECK_SLICE_DEF``
     - ``build/wse_slice/final/wse_slice.def``
   * - ``CHECK_TOP_DEF``
     - ``build/wse/final/wse.def``
   * - ``CHECK_SLICE_LEF``
     - ``build/wse_slice/final/wse_slice.lef``
   * - ``CHECK_SYNTH_CELLS``
     - ``build/wse_slice/synth/cell_usage.txt``

The targets are numbers in ``flow/checks/targets.tcl``. The rest comes from
the layout settings, read from ``flow/wse_slice/outline.mk`` with
``flow/wse_slice/config.mk`` or ``flow/wse/config.mk``. A setting given with
``?=`` takes the environment's value when there is one, as make does.

Slice checks
------------

.. list-table::
   :header-rows: 1

   * - check
     - passes when
   * - outline aspect
     - the die's height over its width is 1.5 to 1.7
   * - die
     - the die is exactly ``SLICE_WIDTH`` by ``SLICE_HEIGHT`` from the origin
   * - starting utilization
     - the synthesized cells and the SRAMs fill 54% to 58% of the core
   * - SRAM count
     - there are 8 SRAMs
   * - SRAM orientation
     - every SRAM is in R0, so its pins face west
   * - SRAM columns
     - SRAM j of each bank group lies within the core's column j of four, with
       bank group 0 above bank group 1
   * - SRAM overlap
     - no SRAM overlaps another or crosses the core's edge
   * - SRAM keep-outs
     - no cell lies within ``MACRO_ROWS_HALO_X`` beside or
       ``MACRO_ROWS_HALO_Y`` above and below an SRAM
   * - pin sides
     - every signal pin is on the north edge on M5
   * - routing layers
     - neither ``MAX_ROUTING_LAYER`` nor any other routing layer setting names
       a layer above M6
   * - M6 free tracks
     - the DEF makes every M6 track at 0.016 + 0.064 n um except those with
       n mod 3 = 2, which stay free for the top
   * - M6 supply
     - no M6 supply wire or via enclosure covers a free track
   * - scan chains
     - chains 0 to 7 each run from ``scan_in[i]`` through the scan inputs of
       their flops to ``scan_out[i]``, with no fork, and every scan flop is on
       exactly one chain

The starting utilization is the floorplan's own figure. It takes the
synthesized cell list, counts each plain flop at the area of its scan twin
(the flow swaps them after the floorplan) and every cell and SRAM at its LEF
area, and divides by the core area. The check also prints the placed
utilization for information, which is the area of the placed cells without
taps, fill and decaps over the core less each SRAM and its halo.

A chain is followed through buffers and inverters, which repair and hold
fixing may add, but through no other cell. If the DEF has no stitched chains
the scan check fails with the point where the walk stopped.

Top checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - passes when
   * - die
     - the die equals the derivation from the settings: 4 slice widths, 3
       ``SLICE_GAP`` and 2 ``SLICE_END_GAP`` wide, and ``SOUTH_STRIP`` plus
       the slice height plus ``BAND_HEIGHT`` high, rounded up to whole rows
       (0.27 um)
   * - slice row
     - ``u_slice0`` to ``u_slice3`` stand in R0 in one row from west to east,
       6 um from each end and ``SLICE_GAP`` apart, never more than 12 um
   * - strip and band
     - the slices stand ``SOUTH_STRIP`` above the south edge (to the M6
       pitch), and the band above them is ``BAND_HEIGHT`` high, or up to one
       row more
   * - M6 over slices
     - each slice's free M6 tracks fall on the top's M6 tracks, the slice LEF
       has no M6 blockage on them, no M6 supply wire of the top lies over a
       slice, and no via enclosure over a slice covers a free track
   * - SRAM count
     - there are 8 activation SRAMs
   * - SRAM orientation
     - every SRAM is upright (R0, R180, MX or MY), never R90 or R270
   * - SRAM ends
     - SRAMs 0 to 3 lie within the west quarter of the die and SRAMs 4 to 7
       within the east quarter, all inside the band
   * - SRAMs off the centre
     - every SRAM is at least half the ``SWITCH_REGION`` width from the
       centre line, where the switch crossing runs
   * - pin sides
     - every ``d2dP_*`` pin is on the south edge within the x-range of slice
       P, and every ``s_axis_*``, ``m_axis_*``, ``csr_*``, ``scan_*``,
       ``clk``, ``rst_n``, ``reg_clk`` and ``reg_rst_n`` pin is on the north
       edge. Any other signal pin fails.
   * - routing layers
     - ``MAX_ROUTING_LAYER`` is M7 and no routing layer setting names a layer
       above it
   * - scan chains
     - chains 0 to 31 each pass from the top's ``scan_in[n]`` into
       ``u_slice{n/8}`` at ``scan_in[n mod 8]`` and from the slice's
       ``scan_out`` of that bit to the top's ``scan_out[n]``, with no top
       flop on the way, and chains 32 to 39 run through the top's own flops,
       which are all on a chain

Results on the final layouts
----------------------------

These are the result lines on the routed layouts of runs s12 (slice) and
t62 (top) at commit 98eee9f, in the working build, whose final DEF files
equal those that ``make signoff`` rebuilt from a clean checkout of that
commit (run r03).

.. code-block:: text

   PASS  outline aspect         1.586 height over width (1.5 to 1.7)
   PASS  die                    168.912 x 267.840 um (settings 168.912 x 267.840 um)
   INFO  placed utilization     47.4%, 91142 cells of 15214 um2 on 32101 um2 of core outside the SRAM halos
   PASS  starting utilization   56.4%, 78452 cells of 25237 um2 on 44771 um2 of core (54% to 58%)
   PASS  SRAM count             8 (target 8)
   PASS  SRAM orientation       all R0
   PASS  SRAM columns           4 columns of 41.96 um, group 0 over group 1
   PASS  SRAM overlap           none, all inside the core
   PASS  SRAM keep-outs         0 cells within 1.08 um beside or 0.54 um above and below an SRAM
   PASS  pin sides              721 of 721 signal pins on the north edge on M5
   PASS  routing layers         MAX_ROUTING_LAYER M6 (target M6), settings above M6: none
   PASS  M6 free tracks         1395 of 4185 tracks left free (target 1395), 2 patterns at 0.192 um, 0 tracks missing, 0 off the pitch
   PASS  M6 supply              27334 M6 supply shapes, 0 on a free track
   PASS  scan chains            8 chains of 2889 to 2890 flops, 23113 of 23113 scan flops on them
   PASS  supply pins            0 of 435152 supply pins off their supply net
   floorplan check wse_slice: 14 passed, 0 failed

.. code-block:: text

   PASS  die                    723.648 x 420.390 um (derived 723.648 x 420.390 um)
   PASS  slice row              4 slices, channels 6.000/12.000/12.000/12.000/6.000 um (ends 6.0, at most 12.0 between)
   PASS  strip and band         strip 10.240 um (setting 10.240), band 142.310 um (setting 142.200, up to a row more)
   PASS  M6 over slices         free tracks on the top's tracks, 0 slice M6 blockages on them, 0 top M6 supply wires over a slice, 0 of 138880 cuts over the slices on a free track
   PASS  SRAM count             8 (target 8)
   PASS  SRAM orientation       all upright (MY/R0)
   PASS  SRAM ends              4 west and 4 east in the outer 25% of the band
   PASS  SRAMs off the centre   nearest SRAM 263.3 um from the centre line, switch region 80.0 um each side
   PASS  pin sides              2144 stack pins under their slice on the south edge, 696 on the north edge
   PASS  routing layers         MAX_ROUTING_LAYER M7 (target M7), settings above M7: none
   PASS  scan chains            32 through the slices, 8 of the top's own with 67 to 2821 flops, 19810 of 19810 top scan flops on them
   PASS  supply pins            0 of 971524 supply pins off their supply net
   floorplan check wse: 12 passed, 0 failed

Failing on a bad input
----------------------

Each level's check was run once on a copy of its final DEF in
``build/fpcheck/`` with one fault put in by hand. No broken file is kept in
the repository.

For the slice, SRAM 2 of bank group 0 was turned to R90 (``W`` in the DEF's
COMPONENTS) and the check was run with
``make floorplan-check-slice CHECK_SLICE_DEF=build/fpcheck/slice_sram_r90.def``.
The turned SRAM fails four checks:

.. code-block:: text

   FAIL  SRAM orientation       turned: u_rob.g_group[0].g_block[2].u_sram.u_ram R90
   FAIL  SRAM columns           u_rob.g_group[0].g_block[2].u_sram.u_ram outside column 2
   FAIL  SRAM overlap           u_rob.g_group[0].g_block[2].u_sram.u_ram crosses the core edge, u_rob.g_group[0].g_block[2].u_sram.u_ram overlaps u_rob.g_group[0].g_block[3].u_sram.u_ram
   FAIL  SRAM keep-outs         3321 cells within 1.08 um beside or 0.54 um above and below an SRAM, such as FILLER_644_2353
   floorplan check wse_slice: 10 passed, 4 failed

For the top, ``csr_ack`` was moved from the north edge to the south edge
(y = 0.144 um) and the check was run with
``make floorplan-check-top CHECK_TOP_DEF=build/fpcheck/top_pin_south.def``:

.. code-block:: text

   FAIL  pin sides              2144 stack pins under their slice on the south edge, 695 on the north edge, 1 astray such as csr_ack
   floorplan check wse: 11 passed, 1 failed

Both runs ended with make's error and a non-zero exit.

The supply check was run on a copy of an earlier placed DEF of the slice,
with the slice's VDD joined to one cell alone in place of every cell
(``( * VDD )`` cut to ``( _102501_ VDD )``), and it failed:

.. code-block:: text

   FAIL  supply pins            89565 of 179132 supply pins off their supply net, such as PHY_EDGE_ROW_0_Left_4780/VDD
   floorplan check wse_slice: 13 passed, 1 failed

In the same way, a VDD M6 wire of the slice moved onto a free track, a VIA67 cut at the top
moved onto a slice's free track, an M6 blockage added to the slice LEF over a
free track, a chain cut at one scan input, a missing DEF and a setting that
is not a number each failed their check.

Route check
-----------

Once a level is routed, CI also runs ``flow/checks/route_check.py`` on the
layout flow's metrics of that level (``make route-check-slice``). It fails
on any router violation or antenna violation left after detailed routing,
and on negative setup or hold slack in the flow's final report, unless
``signoff/pending`` lists the level's ``routing`` or ``slack`` check. A
missing metrics file or key fails it too. On copies of the routed slice's
metrics with three violations and -4.2 ps of setup slack it failed:

.. code-block:: text

   FAIL  detailedroute__route__drc_errors   3
   PASS  detailedroute__antenna__violating__nets 0
   FAIL  finish__timing__setup__ws          -4.2 ps
   PASS  finish__timing__hold__ws           9.0 ps
   route check wse_slice: 2 passed, 2 failed

Not checked
-----------

The check does not hold the slice pins to the columns that use them, the
chains to one clock domain each, or the top's cells to their placement
regions. The placed utilization is reported without a limit.
