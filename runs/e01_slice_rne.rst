e01: late change 1 on the slice, rounding to nearest even
==========================================================

The change (``eco/slice_rne``) makes the FP32 row accumulation round to
nearest with ties to even. It starts from the signed-off slice of run s11
(``6_final.odb`` of the base) and is built by ``make eco-slice``: the
patched RTL is synthesized, the base's scan chains and flop kinds are
carried onto the new netlist, and the routed base takes on that netlist
with every base cell held in place.

The RTL keeps every register and adds three flops: the round bit of the
aligned operand (``aligned_round``), the sticky bit beside the sum
(``add_sticky``) and the round-up decision (``round_increment``). A guard
bit and a sticky bit alone are not enough: a subtraction at an exponent
difference of two or more can cancel one leading bit, and the round bit
then decides. The new flops join existing leaves of
``u_datapath.u_accum_clock_gate`` (0.5 to 1.0 um from a register of their
stage) and chains 2 and 3, restitched after the flop whose name they share
most.

What happened
-------------

A first stage took the netlist in without repair: 216 cells came, the new
gates at their smallest size driving up to 22 loads, and the accumulator
paths missed by 255 ps on sign-off's extraction. The stage now places,
repairs and routes the new cells in one step of the layout tool, aiming at
10 ps of setup where the change cost slack.

.. code-block:: text

   eco scan netlist: 3 flops added, 0 removed, 0 inverters
   eco stage: placed and routed, overflow 0.0 edges 0 violations 0 setup 9.62 hold 8.27
   eco stage: 453 cells added, 43 removed, 0 resized, 0 moved of 98004 (0.000%)
   equivalence: wse_slice PASS (40 s)

Sign-off of the changed slice (``signoff/wse_slice_rne.toml``, run with
the bench's nearest-even cases):

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        15 of 15 items passed
   figures: cells_added=453 cells_removed=43 cells_resized=0 cells_moved=0 nets_rerouted=681
            placed_cells=91552 setup_slack_ns=0.012263 hold_slack_ns=0.008543 eco_moved_pct=0

.. list-table::
   :header-rows: 1

   * - figure
     - base (s11)
     - changed
   * - setup / hold, sign-off
     - +12.3 / +8.5 ps
     - +12.3 / +8.5 ps
   * - worst setup through the new cells (reference extraction, SS)
     - (none)
     - +14.8 ps
   * - registers
     - 23,113
     - 23,116
   * - chain lengths
     - 2,889 (chain 6: 2,890)
     - chain 2: 2,891, chain 3: 2,890

The whole sign-off of the changed slice, run with ``--record``, passed;
its first whole run had failed only the record check, for want of a row in
``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS wse_slice_rne: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make signoff`` now runs this configuration after the base levels; that
whole command has not been run with the late changes.
