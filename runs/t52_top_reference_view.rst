t52 to t60: the top's last corrections on sign-off's extraction
=================================================================

Runs t52 to t60 start from run t50's global route (``5_1_grt.odb``; run t60
ran the global route again and wrote an identical database) and redo the detailed route stage with its hooks, fill and the final views.
Figures marked "reference" are timing on the open place-and-route tool's
extraction of the layout, read into the layout tool at the slow and fast
corners with the constraints in the functional mode; the flow's own figures
come from the layout tool's extraction.

Why
---

Run t50's sign-off failed on port skew (40.4 ps at SS against 37) where the
routed stage's port clock step had read at most 29.7 ps, and missed setup
by 26.3 ps where the routed repair had stopped at -30.5 ps. Two causes were
found by reading run t50's layout in one timing session with each set of
parasitics:

- The layout tool's extraction and sign-off's (the open tool's, with the
  platform's rules and cut resistances) differ. On run t50's layout the
  clock arrival at the registers differed by -1.3 ps on average and by up
  to -14.5 ps on the south strip of stack 3 (the strip's clock runs through
  the channels); the long clock wires had 3 to 12% more capacitance and
  their resistance lumped into fewer, longer pieces in sign-off's. Options
  of the layout tool's extraction (``-max_res``, ``-cc_model``,
  ``-context_depth``) moved no arrival. The open tool's extraction of run
  t50's DEF, with the cut resistances set, gave the same parasitics as
  sign-off's ``parasitics/SS.spef``, net for net.
- The port clock step took the mean of the port registers (603.8 ps on
  sign-off's figures), where sign-off takes the mean of all the clock's
  registers (595.9 ps, 19,744 clock pins), as 'signoff help timing' says
  of the port budgets.

Sign-off's view of run t50's layout in a timing session: setup -31.0 ps at
54 ends (functional mode, slow corner), hold +5.4 ps; threshold voltage
swaps alone (61 cells, same footprints, no routing) took it to -5.9 ps at 4
ends. The rest were input paths through an RVT port buffer
(``port_buffer52631``, 43.5 ps, dont_touch, which the repair passes by) and
RVT end registers (``u_result.pending[3]``, 36.2 ps of setup).

The step
--------

``tools/hooks/reference_view.tcl``, the last part of the routed stage:
write DEF, extract with the open tool (``flow/scripts/reference_extract.tcl``,
about 100 s), read the SPEF at both corners; port clock corrections; extract
again; threshold voltage swaps; every cell on a path still under 5 ps of
setup, port buffers and end registers too, to its SLVT twin where the hold
slack through its pin stays over 6 ps; hold repair to 6 ps; route the
changes; a last extraction with the constraints read again, whose figures go
to ``5_2_reference.json`` for the route check.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - t52
     - first version: port clock at 33 ps moving late port registers to a
       nearby earlier leaf; threshold voltage swaps
     - 41 registers moved, 16 of them onto one leaf; on the reference
       extraction setup went to -52.2 ps and hold to -10.1 ps (the moved
       registers' leaf got later, and ``g_rx[3].u_rx.strip_valid`` lost its
       input's hold); after the swaps -7.7 ps setup, -8.9 ps hold. Not
       judged further.
   * - t53
     - SLVT twins on late paths, hold repair after the swaps
     - stopped: the twin of a dont_touch port buffer was refused
       (ODB-0368)
   * - t54
     - dont_touch lifted for the swap alone; leaves' loads counted as
       registers move onto them
     - 38 registers moved, 140 cells to SLVT. Reference figures of the final
       layout: setup +0.51 ps, hold +8.04 ps, but port skew 40.9 ps at SS
       with 28 registers over 37 (the leaves that took registers clocked
       them 12 ps later than measured before the move); FF 33.1 ps
   * - t55
     - late port registers' leaf made faster instead (a larger buffer, then
       its input one level up the tree); tolerance 35 ps
     - one leaf (``clknet_leaf_208_clk``, 16 late port registers at
       +40.4 ps): BUFx8 to BUFx10 and one level up, +19.6 ps. 61 cells by
       the repair's swaps, 138 SLVT twins (57 BUFx2, 36 SDFHx1, 25 BUFx4,
       9 HB1xp67, ...), hold repair 249 buffers and 1,924 resized. Reference
       figures of the final layout: setup +0.51 ps, hold +8.05 ps, port skew
       34.9 ps at SS (``u_result.m_axis_res_tvalid``) and 33.2 ps at FF.
       The flow's own final report read -12.0 ps and -1.3 ps. Given to a
       whole sign-off run, stopped once slack had failed (below).
   * - t56
     - t55's flow with the constraints read again before the last figures,
       which go to ``5_2_reference.json``; final SPEF from the open tool
     - DEF identical to run t55's (the flow repeats at a fixed thread
       count); ``5_2_reference.json``: setup +0.507 ps, hold +8.045 ps,
       port skew at SS 34.92 ps
   * - t57
     - the constraints read again after each extraction; a delay buffer in
       front of a clock gate whose enable misses the margin, kept where the
       gate's registers keep more slack than the enable had; one round of
       hold buffers out below the margin; sizing with the swaps; margin
       9 ps
     - the output gate (``u_result.u_output_gate``) clocked later (enable
       -4.6 to +12.6 ps); the strip gate of stack 1 not (its registers'
       launch went from +10.1 to -9.9 ps). The last hold repair, which
       padded ends that met hold too, resized 1,404 cells and added 209
       buffers, and took the activation store's input paths back to
       +0.5 ps: setup +0.49 ps, hold +7.68 ps, port skew 34.8 ps
   * - t58
     - last hold repair on the ends that miss only, keeping the setup
       margin; a gate may also take a nearby clock net 3 to 14 ps later
     - hold repair: 3 cells resized, 1 buffer. No nearby net fitted the
       strip gate. Setup +0.51 ps (that enable alone; the next end at
       +7.4 ps, 33 ends under 12 ps), hold +6.23 ps, port skew 34.8 ps
   * - t59
     - a gate's enable path still under the margin straightened: its cells
       after the first placed evenly on the line to the gate, kept where the
       enable gains on estimated wires and the worst setup does not fall
       below the enable's
     - the moved path read -918.7 ps, no credible figure (in a separate
       session the timer kept the extraction's parasitics for the moved
       cells' nets, so the comparison is not sound either way); put back,
       run stopped, and the step dropped.
   * - t60
     - the last logic gate of a path under the margin moved beside its end
       where the path detours to it (at least twice the direct distance
       and 40 um more), its late input taken from the nearest driver up
       its buffers and the buffers behind it taken out; the moves routed
       before the next extraction (flow at commit 64cc6fe)
     - one gate moved: ``remap65529`` (AO21), 358 um of path from
       ``input1183`` where 124 um were direct, two buffers out. Setup
       +7.40 ps, hold +6.38 ps, port skew 34.9 ps; 207,532 um2 of cells.
       Sign-off's slack, electrical and clocks groups on it: setup +3.3 ps
       (SS, ``s_axis_act_tdata[182]`` to the activation store), the strip
       gate enable +114.9 ps (-3.9 in run t58), hold +4.9 ps (FF), port
       skew 34.9 ps; all pass

Sign-off's run t55 (stopped after the slack group)
--------------------------------------------------

The whole sign-off of run t55 was started with the pending rows for slack
and port skew taken out, and stopped after the slack group had failed, to
save the two hours for a corrected layout. Groups that had finished: lock,
size, structure, design, crossings, equiv, grid, placement, rtl, bench,
coverage, macros, electrical, parasitics, corners and power passed; slack
failed:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 1486 s
           fail setup/func/SS: -0.003825 ns (at least 0), d2d1_rx_valid to g_rx[1].u_rx.u_strip_gate.u_icg/ENA; 25 of 43201 endpoints miss, by 0.01788 ns in all

The 25 ends were that enable and 24 inputs of the activation store's
second write register (``s_axis_act_tdata`` to
``u_act_store.g_write[1].data``, -1.3 to -0.2 ps). The same ends read
+0.5 ps and +2.8 to +3.6 ps in this project's session: sign-off took
``g_rx[2].u_rx.strip_data[256]`` as the port budgets' reference register
(clock at 634.2 ps late), this session a register at 630.0 ps, both at the
mean within the rounding. Hence the 9 ps margin from run t57 on.
