s08: first whole sign-off run of the routed slice
=================================================

The routed slice of s07, with its clock feed nets renamed, was given to the
whole sign-off run (``signoff run signoff/wse_slice.toml -j 4``), started at
the commit that renamed them (08f1739). The groups that had finished when
this record was written:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   FAIL  structure    5 of 6 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": job_cblocks[6]
   PASS  grid, lvs, macros, equiv, crossings, coverage, parasitics
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners, routing, power, ir, rtl, exceptions, clocks, constrained, sdc
   FAIL  bench        0 of 12 items passed
           fail run/test=workload,seed=1: %Error: tb/wse_tb_stack.sv:155: Null pointer dereferenced
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=workload,seed=1: fails from seed1, seed2, seed3, ones: %Error: wse_credit.sv:95: Assertion failed in wse_tb.dut.u_credit

Three failures, three causes:

- ``structure``: the slice keeps C - 1 in six bits, so bit 6 of
  ``job_cblocks`` is unread after synthesis. The top refuses the only start
  (C = 0) that the bit would tell apart, so the bit is now listed under
  ``[[allow]]`` with that reason. Not yet re-run.
- ``bench``: the testbench's files were being changed while this run
  compiled them (the protocol run landed in ebe54a4 during it). CI's run of
  the committed bench at the slice level passed 15 of 15 items on ebe54a4.
- ``gatesim``: the slice is simulated as its netlist, but the rest of the
  design stays RTL, and from a random start the RTL's own assertions (here
  the credit manager's) fire before the synchronized reset has acted. This
  is the weakness listed as ``bench_random_start``, now failing a sign-off
  check. Whether the gate-level runs pass with the assertions held off until
  reset has not been seen yet. It stays open in ``signoff/pending``.

The rest of the run:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   ERROR goals        0 of 1 items passed
           error bench_slice_tile_cycles: this run measured no figure bench_slice_tile_cycles
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for wse_slice: run once with --record, and commit it
   SIGNOFF FAIL wse_slice (not signed off): 24 passed; failed: bench, gatesim, structure, goals, record

``goals`` failed only because the failed bench printed no figure. ``record``
needs ``runs/signoff.csv``, which is written with ``--record`` on a run that
passes. Figures of the run: 129.4 mW, static IR drop 0.70% (limit 1.0%, an
estimate on the SRAMs' stated 5 mW), worst setup +12.3 ps and hold +8.5 ps,
clock skew 23.2 ps, no DRC violation (46,257 markers of rules that stock
blocks also break), coverage 99.7% of lines and 99.5% of branches, mutants
90% and 90%.
