r01: the sign-off command at the release bars, on the working builds
=====================================================================

``signoff run NAME.toml --release`` runs every check at the release bars:
nothing may stand open, an extra bench no longer counts for the bench and
mutant checks, and the record check compares each figure with
``runs/signoff.csv`` instead of writing it. These runs judged the working
builds under ``build/``, not a clean checkout: the base slice and top of
runs s11 and t60 (commit 3b19566, which a CI run of commit d57f233 rebuilt
byte for byte) and the changed top of run e03 (commit 358cce1). They try
the release bars before one ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout makes the release's own verdicts; they are not those
verdicts.

``wse_slice``
-------------

With the configuration as it stands since commit 5d0ad72, ``-j 6``, 32 min. For about half of the
run a second, unwanted whole run of the same configuration went beside it
and was stopped; it wrote nothing that this run read.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 1318 s
   PASS  drc          3 of 3 items passed, 1701 s
         note: the deck ran on 92 of the die's 459 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1846 s
         note: survivor 8 (all): rtl/slice/wse_datapath.sv:67: u_datapath.u_accum.rst_n stuck at 0 ...
         note: survivor 9 (all): rtl/slice/wse_slice_wr.sv:80: u_wr.clear_mask[4] stuck at 0
         note: survivor 92 (control): rtl/common/wse_clock_gate.sv:14: ... reset_active stuck at 0 ...
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS wse_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Mutants: 28 of 30 caught in all, 18 of 20 in control (at least 85% and
70%). Slice mutant 9, which the slice's own bench catches, survives here,
since the extra bench does not count at a release; slice mutants 8 and 92
change clock gating only, and the gate checks behind the define of
``make bench`` catch them outside sign-off. The 17 recorded figures of run
s11 were measured again within their tolerances (setup +12.3 ps, hold
+8.5 ps, 129.4 mW).

``wse``
-------

With the configuration as it stands since commit 39c4d2b (its pending list
holds only the project's own row on global route overflow), ``-j 6``,
104 min, alone on the machine:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 585 s
   PASS  slack        36 of 36 items passed, 766 s
   PASS  ir           2 of 2 items passed, 2189 s
   PASS  clocks       16 of 16 items passed, 3236 s
   PASS  mutants      2 of 2 items passed, 4453 s
         note: survivor 11 (all): rtl/common/wse_clock_gate.sv:16: ... test_enable inverted at pin SE ...
         note: survivor 21 (all): rtl/slice/wse_datapath.sv:67: ... reset_active stuck at 0
         note: survivor 99 (control): rtl/slice/wse_accum.sv:151: ... reduce_enable stuck at 1
   PASS  drc          3 of 3 items passed, 6242 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS wse: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Mutants: 28 of 30 and 19 of 20 caught; the three survivors change clock
gating only (the gate checks of ``make bench`` catch them). The 18
recorded figures of run t60 were measured again within their tolerances
(setup +3.3 ps, hold +4.9 ps, 679.5 mW).

``wse_slice_rne``
-----------------

The changed slice of run e01, with the configuration as it stands since
commit d094581, ``-j 8``, 24 min, alone on the machine (it held at most
24 GB):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 156 s
   PASS  slack        36 of 36 items passed, 206 s
   PASS  bench        15 of 15 items passed, 893 s
   PASS  drc          3 of 3 items passed, 1347 s
   PASS  mutants      2 of 2 items passed, 1435 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS wse_slice_rne: 30 passed; not applicable: antenna, rebuilt, levels, faults

Mutants: 28 of 30 and 18 of 20 caught; survivors 8, 9, 92 and 98, as the
README explains for the base slice.

Not tried at the release bars
-----------------------------

``wse_round_robin``, the changed top. Its whole run with ``--record``
passed (run e03).
