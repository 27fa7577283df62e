s12: both slices signed off again in a new build folder
========================================================

The build folder was new for runs t62 and e04, so ``make flow-slice`` and
``make eco-slice`` rebuilt both slices. Their RTL is that of release 1.0;
the slice's constraints differ only in a comment on ``scan_en``. The top's
levels group needs a passing run of the slice itself on the same GDS and
RTL in the build folder, which run t62 lacked.

The rebuilt slices read the same slack as before in sign-off's slack
group (``wse_slice`` and ``wse_slice_rne``: setup +12.263 ps, hold
+8.543 ps, as runs s11 and e01), and ``make eco-slice`` gave the same
stage counts as run e01 (453 cells added, 43 removed, none moved).

``wse_slice``
-------------

The whole sign-off of ``signoff/wse_slice.toml``, with ``--record``, at
commit 0cbe5d5 with ``-j 4`` (1 h 5 min, beside other runs):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 237 s
   PASS  slack        36 of 36 items passed, 1912 s
   PASS  bench        15 of 15 items passed, 2315 s
   PASS  gatesim      24 of 24 items passed, 3000 s
   PASS  drc          3 of 3 items passed, 3361 s
         note: the deck ran on 92 of the die's 459 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3451 s
         note: survivor 8 (all): rtl/slice/wse_datapath.sv:67: ... reset_active
         note: survivor 92 (control): rtl/common/wse_clock_gate.sv:14: ... reset_active stuck at 0 ...
         note: survivor 98 (control): rtl/slice/wse_act_reg.sv:32: u_act_reg.flush stuck at 0 ...
   SIGNOFF PASS wse_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure that it wrote to ``runs/signoff.csv`` equals the recorded one
(the file is unchanged): 78,444 cells after synthesis, setup +12.3 ps,
hold +8.5 ps, 129.4 mW, 578,540 um of wire. Coverage 99.70% of lines and
99.56% of branches, IR drop 0.70%, clock skew 23.2 ps, clock pin slew
25.3 ps. Mutant 9 is caught by the slice's own bench here, as in every
run that is not at the release bars, so 29 of 30 mutants and 18 of 20 of
the control draw are caught.

``wse_slice_rne``
-----------------

The whole sign-off of ``signoff/wse_slice_rne.toml``, with ``--record``,
at commit 0cbe5d5 with ``-j 4``, after the change's tree under
``build/eco/slice_rne`` was made again from the committed patches (the
tree of the layout run predated the bench's new cases):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 145 s
   PASS  bench        15 of 15 items passed, 1868 s
   PASS  gatesim      24 of 24 items passed, 2345 s
   PASS  drc          3 of 3 items passed, 2543 s
   PASS  mutants      2 of 2 items passed, 2682 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS wse_slice_rne: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures in ``runs/signoff.csv`` are unchanged as well. Mutants 8, 9, 92
and 98 survive, as in run r02 (28 of 30, 18 of 20).
