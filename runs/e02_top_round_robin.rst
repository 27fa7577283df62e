e02: late change 2 on the top, round-robin arbitration per slice
=================================================================

The change (``eco/top_round_robin``) replaces each slice arbiter's fixed
priority by a round-robin pointer, held as a three-bit mask in new flops
(``u_switch.g_slice[s].u_arbiter.pointer_mask[1:3]``, 12 in all). It
starts from the signed-off top of run t60 and is timed on the changed
slice's views (run e01). ``make eco-top`` builds it.

Taking the netlist as it is
---------------------------

The routed top first took the new netlist directly. The select of each
slice's switch multiplexers changes function, and the layout tool rebuilt
every multiplexer behind it instead of the select alone:

Of 83,495 inputs of registers, blocks and output ports, 1,077 took
another signal, and 2,123 gates of the new netlist came in:

.. code-block:: text

   eco stage: placed and routed, overflow 81988.0 edges 70627 violations 22806 setup -279.66
   eco stage: 5610 cells added, 2386 removed

Rectifying at the select and grant nets
---------------------------------------

``eco/top_round_robin/rectify.tcl`` finds, by truth tables over every state
of an arbiter's thirteen registers, each net of the base whose function is
an old select or grant of a stack or its inverse (37 nets), and on 4,096
random states of all four arbiters each net that is a stack's grant from
any slice (4 nets). It drives each from new round-robin logic in its old
driver's place, removes the 56 cells that drove only them, and checks
every such net against the new function. The new netlist then changes 41
register inputs:

41 register inputs took another signal, with 36 gates of the new netlist:

.. code-block:: text

   rectify: 41 nets driven from 165 new cells
   rectify: every rectified net has its new function
   eco stage: 228 cells added, 61 removed, 0 resized, 0 moved of 116205 (0.000%)

Timing
------

The stage repairs twice on sign-off's extraction in the functional mode
and then hold in scan shift, with a hold margin just under zero (a margin
of 6 ps padded 3,366 ends and cost the input ports 100 ps of setup).

.. list-table::
   :header-rows: 1

   * - attempt
     - worst setup, reference extraction, SS
     - cells added / removed
   * - first logic (chain of two-input gates, beside the busy flop)
     - -84.2 ps
     - 304 / 57
   * - matrix form, sizes held from repair
     - -75.6 ps, 113 router violations in a round
     - (stopped)
   * - matrix form, each stack's logic at its select's old driver, grant from any slice rectified
     - -57.9 ps
     - 228 / 61
   * - the inverted grant from any slice through OR4 and an inverter in place of the kit's NOR4 (115 ps)
     - -26.2 ps
     - 230 / 61
   * - the same with one more functional repair round after the shift round
     - -37.3 ps (not kept)
     - 230 / 61

Sign-off of the changed top (``signoff/wse_round_robin.toml``, groups
lock, placement, equiv, frozen, slack and goals), first on the -57.9 ps
layout:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.057019 ns (at least 0), u_switch.g_slice[3].u_arbiter.request[1]$_DFF_P_/QN
              to g_rx[3].u_rx.count[1]$_DFF_P_/D; 78 of 43225 endpoints miss, by 1.352 ns in all
   figures: cells_added=228 cells_removed=61 cells_resized=0 cells_moved=0 nets_rerouted=855
            placed_cells=95595 hold_slack_ns=0.004836 eco_moved_pct=0

The frozen check then failed only on the twelve pointer flops added to
the tree's leaves, which the configuration now lists under its exceptions. On the kept layout (-26.2 ps in the stage):

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.026098 ns (at least 0), u_switch.in_data[357]$_DFF_P_/QN
              to u_slice0/in_data[357]; 15 of 43225 endpoints miss, by 0.0874 ns in all
   figures: cells_added=230 cells_removed=61 cells_resized=0 cells_moved=0 nets_rerouted=2258
            placed_cells=95597 setup_slack_ns=-0.026098 hold_slack_ns=0.004494 eco_moved_pct=0

The worst end is now a switch output's long wire to a slice pin, which
the incremental routing lengthened (a buffer on it went from 91.3 to
127.6 ps); the TT and FF corners meet setup by 86.4 and 127.7 ps.
The bench, coverage, mutants, gate-level, layout and deck groups were not
run on this layout.

On the -57.9 ps layout the misses were the receive FIFOs' pop and count logic behind a stack's
grant (``g_rx[3].u_rx.count[1]``, -57.9 ps). The arbiters stand in the
switch region and are clocked at 679 ps, the receive registers at 534 ps,
so these paths had 35 to 67 ps in the base and the round-robin pick adds
one AO222 and its wire to them. The clock tree is frozen, so the skew
stays. This change is not signed off; the item is listed in
``signoff/pending``.

Run e03 closes this change: its stage now ends with SLVT twins on the late
paths, and the whole sign-off passes (``runs/e03_top_round_robin_twins.rst``).
