e04: late change 2 on the new base, on the changed slice's own abstract
=========================================================================

Two things moved under late change 2. Its base is the top laid out again
with the activation store's mend (run t62), and its slice views now carry
the changed slice's own LEF. Until now ``make eco-abstract`` wrote the
changed slice's timing views but copied the base slice's LEF beside them,
although the abstract step builds the LEF's M6 obstructions from the
slice's own routed metal and late change 1 reroutes 681 of the slice's
nets. The changed slice's LEF has 36 more M6 obstructions than the base's
(7,335 against 7,299; 6 rectangles differ and 42 are new, all on the
slice's own M6 tracks).

The top's late change stage now reads that LEF under a library of its own
before any edit (``flow/scripts/eco_slice_views.tcl``). It checks that
outline and pins equal the base's, swaps the four slices to the new
master, and finds every top net with a wire or via within a layer's
spacing of a new obstruction, whose wires it takes up so that the change
routes them again; at the end of the stage it checks that no wire comes
that close and that every net taken up is routed. The top has no wire
there in this layout:

.. code-block:: text

   eco slice views: 7299 obstructions in the base's abstract, 7335 in the changed one's
   eco slice views: 4 slices take the changed slice's abstract
   eco slice views: 0 top nets have wires within spacing of the changed slice's obstructions
   eco stage: 0 nets touch the changed slice's metal, 0 of those taken up are not routed

The check was seen to find wires on a bad input: on a probe copy of the
LEF with M6 closed over the whole slice, it listed 3,928 of the base top's
nets.

Closing setup
-------------

On the new base the stage's threshold voltage twins left one end under
zero on sign-off's extraction: ``g_rx[3].u_rx.err_slot_owner`` at
-12.2 ps (-13.3 ps with the twins' old three rounds). Its paths start at
the arbiters' registers, pass the change's new pick and its "grant from
any slice" gate, and run 170 um east to stack 3's receive logic and back
west through three buffers to the register. The twin of the worst start
register (``u_switch.g_slice[1].u_arbiter.busy``) would have left 1.8 ps
of hold at its pins, under the twins' 3 ps, and the twins had run out of
cells. A setup repair on the same reading, with a 2 ps margin, sized up
the buffers and swapped a few cells instead. Routing the resized cells
costs some of the gain, so the stage repeats repair, routing and
extraction while the worst end is under the margin, at most three times:

.. list-table::
   :header-rows: 1

   * - step (sign-off's extraction)
     - worst setup
     - worst hold
   * - twins, rounds 1 to 5 (131, 3, 2, 2 and 0 cells)
     - -12.22 ps
     - +4.57 ps
   * - last repair, round 1
     - -1.76 ps
     - +4.57 ps
   * - round 2
     - +0.40 ps
     - +4.57 ps
   * - round 3
     - +3.08 ps
     - +4.57 ps

Sign-off's slack group read +0.3 ps of setup on the layout that stopped
after round 2 and +2.8 ps (hold +4.6 ps) on this one.

.. code-block:: text

   eco twins: 138 cells to SLVT, 0 undone for scan shift
   eco stage: 236 cells added, 53 removed, 128 resized, 0 moved of 114924 (0.000%)
   equivalence: wse PASS (13 s)

The changed slice itself (``make eco-slice``) gave the same stage counts
as run e01 (453 cells added, 43 removed, none moved), and the equivalence
checker proves both changed netlists equal to their changed RTL.

Sign-off
--------

A whole sign-off of ``signoff/wse_round_robin.toml`` was not run on this
layout. Sign-off's groups that judge the layout and the change were run at
commit 0cbe5d5 with ``-j 4`` (``--only frozen,goals,placement,routing,
macros,design,equiv,rtl,structure,grid,lvs,clocks,electrical,slack``):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 49 s
   PASS  placement    4 of 4 items passed, 103 s
   FAIL  design       13 of 14 items passed, 150 s
         fail bench/runs: 13 runs (at most 12)
   PASS  rtl          6 of 6 items passed, 181 s
   PASS  grid         7 of 7 items passed, 200 s
   PASS  equiv        6 of 6 items passed, 202 s
   PASS  frozen       5 of 5 items passed, 293 s
         note: clock_tree: frozen.except allows 12 changes
   PASS  macros       11 of 11 items passed, 361 s
   PASS  electrical   13 of 13 items passed, 679 s
   PASS  slack        36 of 36 items passed, 683 s
   PASS  lvs          7 of 7 items passed, 1257 s
   PASS  routing      6 of 6 items passed, 1791 s
   PASS  clocks       16 of 16 items passed, 3079 s
   ERROR goals        1 of 2 items passed, 0 s
         error bench_cycles_per_tile: this run measured no figure bench_cycles_per_tile; ...

The design group read the change's tree as the layout run had left it,
before the bench's cut-load cases moved into the ``jobs`` run; made again
from the committed patches (``make eco-src ECO=top_round_robin``), the
design group alone passes, 14 of 14. The goals group needs the bench's
figure, and the bench was not in this run; its other goal, the cells
moved, passed (0%).

.. list-table::
   :header-rows: 1

   * - figure
     - e03 (release 1.0)
     - e04
   * - setup, worst (SS, func)
     - +1.3 ps
     - +2.8 ps (``g_rx[3].u_rx.err_slot_owner``)
   * - hold, worst (FF)
     - +1.7 ps
     - +4.6 ps
   * - port skew of ``clk`` (37 ps allowed)
     - 34.8 ps
     - 25.0 ps
   * - clock pin slew at TT
     - 42.7 ps
     - 34.1 ps
   * - cells added / removed / resized / moved
     - 230 / 61 / 117 / 0 of 95,597
     - 236 / 53 / 128 / 0 of 94,330
   * - nets rerouted
     - 2,258
     - 2,182

Bench, coverage, mutants, gate-level runs, power, IR drop, DRC and the
levels group were not run on this layout.

``make checks-eco`` passed on it: flat timing between registers +1.4 ps
of setup (SS, func) and +4.6 ps of hold (FF), +3.7 ps of hold at FF with
the ports; scan shift through all chains (each slice's chains 2 and 3 hold
2,891 and 2,890 flops, the top's chain 35 2,832); the four-state reset of
both final netlists; SLVT 9.1% of the slice's cells and 25.6% of the
top's; the floorplan checks, the top's on the changed slice's LEF (12 of
12). The layout picture of the change (``doc/images/eco_top_round_robin.png``,
``make eco-picture ECO=top_round_robin``) is drawn from this run.
