s09: whole sign-off run of the slice with the assertions held off
=================================================================

The routed slice of s07 was given to a second whole sign-off run
(``signoff run signoff/wse_slice.toml -j 4``) at commit 385c0f6, which holds
the RTL assertions off until a reset of eight cycles has been seen. From a
random start the reset pipeline can give short pulses before the port's
reset arrives, while the other units still hold random values, so a hold-off
that waited only for reset to be low was not enough: the bench's burst run
then stopped at 3 ns on ``wse_drain.sv`` from ``+verilator+rand+reset+2``.
With the eight-cycle hold-off all twelve runs passed from random starts
(three seeds) and from all ones before the sign-off run was started.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 2334 s
   PASS  coverage     3 of 3 items passed, 2443 s
   PASS  ir           2 of 2 items passed, 2594 s
   FAIL  gatesim      24 of 25 items passed, 2815 s
           fail pending/*: nothing fails under the pending row wse_slice:gatesim: remove the row
   PASS  drc          3 of 3 items passed, 3366 s
   PASS  mutants      2 of 2 items passed, 3542 s
   FAIL  goals        1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row wse_slice:goals: remove the row
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL wse_slice (not signed off): 26 passed; failed: gatesim, goals; open: record

Every gate-level run now passes, on the synthesized and the final netlist,
from three random starts and from all ones, and the run measured
``bench_slice_tile_cycles`` at 32. The two failures are the pending rows
that these results cleared, which sign-off wants removed, and the record
needs a run with ``--record``. The rows were removed, and the next whole
run records its figures in ``runs/signoff.csv``.

The other 26 groups passed as in s08, with the structure miss of s08 now
allowed (``job_cblocks[6]``, see s08). The mutant check passed its bars, and
five mutants survived: the reset terms of two clock gates' enables
(``wse_datapath.sv:67``, ``wse_clock_gate.sv:14`` in the drain), bit 4 of
the write path's clear mask (``wse_slice_wr.sv:80``), an exponent compare in
a block reduction (``wse_block_reduce.sv:67``) and the activation FIFO's
flush (``wse_act_reg.sv:32``). They are listed for better tests and have
not been looked into.
