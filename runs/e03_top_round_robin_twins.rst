e03: late change 2 closed with threshold voltage twins
======================================================

Run e02 left the round-robin change 26.1 ps short of setup at sign-off on
15 ends. The paths, read from sign-off's own timing report of that layout
(``timing/func/SS/setup.rpt``):

- ``u_switch.in_data[357]`` to the pin ``u_slice0/in_data[357]``
  (-26.1 ps): an RVT register (``SDFHx1_ASAP7_75t_R``, 95 ps from clock
  to output) and a long wire through SLVT buffers to the slice, which the
  incremental routing had lengthened (a buffer on it at 127.6 ps);
- ``s_axis_act_tdata[27]`` to ``u_act_store.g_write[1].data[27]``
  (-12.6 ps): an input path through RVT hold buffers;
- ``u_switch.g_slice[2].u_arbiter.request[1]`` to the receive logic
  (``g_rx[0].u_rx.band_ready``, -9.4 ps), through the new round-robin
  pick and RVT gates at the end.

The clock tree is frozen, and a repair round that resizes or buffers
moves wires: after the shift-mode hold round one made the change worse
(-37.3 ps, run e02). An SLVT twin has the footprint and pins of its RVT
or LVT cell, so swapping it moves no cell and no wire.

The stage (``flow/scripts/eco_vt_twins.tcl``, sourced by
``flow/scripts/eco_stage.tcl`` after the last reading of sign-off's
extraction) takes every path under 5 ps of setup at the slow scene and
swaps each cell that drives a point of it, and the register at its end, to
its SLVT twin, where the hold slack at the cell's pins keeps 3 ps in the
functional mode; every swap is then read in scan shift and undone where
hold there falls under 3 ps. Clock tree cells are never swapped. A first
build with a hold margin of 4 ps kept the worst end's register
(``u_switch.in_data[357]``, 3.2 ps of hold at its pins once swapped) and
stayed at -26.2 ps; the margin of 3 ps is the kept one.

.. code-block:: text

   eco twins: round 1, 29 ends under 5 ps of setup, 118 cells to SLVT
   eco twins: round 2, 0 ends under 5 ps of setup, 0 cells to SLVT
   eco twins: 118 cells to SLVT, 0 undone for scan shift
   eco stage: 230 cells added, 61 removed, 117 resized, 0 moved of 116205 (0.000%)
   worst slack max 4.57
   worst slack min 3.23

The 118 cells are 33 registers, 50 buffers (14 of them hold buffers of
the HB kind) and 35 logic gates and inverters; one of them is a cell of the change
itself, so 117 base cells changed master. The layout's SLVT share went
from 25.2% to 25.4% of cells.

Sign-off
--------

The whole sign-off of ``signoff/wse_round_robin.toml``, with ``--record``,
at commit 358cce1 with ``-j 6``, took 103 min:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 341 s
         note: clock_tree: frozen.except allows 12 changes
   PASS  bench        16 of 16 items passed, 550 s
   PASS  slack        36 of 36 items passed, 903 s
   PASS  gatesim      24 of 24 items passed, 1257 s
   PASS  lvs          7 of 7 items passed, 1537 s
   PASS  ir           2 of 2 items passed, 2278 s
   PASS  mutants      2 of 2 items passed, 4210 s
   PASS  drc          3 of 3 items passed, 6182 s
         note: the deck ran on 628 of the die's 3139 windows; --seed draws others
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS wse_round_robin: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - base top (t60)
     - change 2, run e02
     - change 2, this run
   * - setup, worst (SS, func)
     - +3.3 ps
     - -26.1 ps (15 ends)
     - +1.3 ps (``s_axis_act_tdata[25]`` to ``u_act_store.g_write[1].data[25]``)
   * - hold, worst (FF)
     - +4.9 ps
     - +4.5 ps
     - +1.7 ps (``s_axis_act_tdata[27]`` to ``u_act_store.g_write[1].data[27]``)
   * - port skew of ``clk`` (37 ps allowed)
     - 34.9 ps
     - not run
     - 34.8 ps (SS)
   * - static IR drop, VDD / VSS (1.5% allowed)
     - 1.39% (worst)
     - not run
     - 1.30% / 1.39%
   * - mutants caught, all / control
     - 26 of 30 / 19 of 20
     - not run
     - 28 of 30 / 19 of 20
   * - power, sign-off's workload
     - 679.5 mW
     - not run
     - 679.9 mW
   * - cells added / removed / resized / moved
     -
     - 230 / 61 / 0 / 0
     - 230 / 61 / 117 / 0 of 95,597
   * - nets rerouted
     -
     - 2,258
     - 2,258

The worst setup and hold ends are now the activation store's input
paths, the same ends that bound the base top (+3.3 ps at
``s_axis_act_tdata[182]``). These paths had lost slack in the change before
the swaps (-12.6 ps at ``u_act_store.g_write[1].data[27]`` in run e02); the
swaps took setup there back to +1.3 ps and hold at the activation store's
write registers to +1.7 ps. Why the change itself cost these input paths
slack was not traced: the port budgets count from the mean clock arrival
of the port registers, and the change rerouted 2,258 nets, and either may
be the cause.

``make checks-eco`` passed on this layout: flat timing between registers
at SS and FF in both modes (setup +4.6 ps, hold +3.2 ps; with the ports
included, hold -4.8 ps at FF, where sign-off reads +1.7 ps, as the README
explains for the base), scan shift through all chains of both changed
netlists, the four-state reset, the SLVT share (slice 9.1%, top 25.4%)
and the floorplan checks.
