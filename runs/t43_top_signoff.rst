t43: whole sign-off run of the top
==================================

The routed top of run t43 (flow at commit bf5368b, slice views from run
s10's layout with the abstract of commit a33863c) was given to a whole
sign-off run, ``signoff run signoff/wse.toml -j 6 --record``, with the
pending list of commit f5eb6e3. Groups as they finished:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  crossings    8 of 8 items passed, 115 s
   PASS  rtl          6 of 6 items passed, 180 s
   PASS  placement    4 of 4 items passed, 212 s
   PASS  grid         7 of 7 items passed, 251 s
   PASS  equiv        6 of 6 items passed, 256 s
   PASS  coverage     3 of 3 items passed, 832 s
   PASS  bench        16 of 16 items passed, 970 s
   PASS  macros       11 of 11 items passed, 983 s
   PASS  parasitics   3 of 3 items passed, 1095 s
           fail slew/func/SS: 5 pins over; worst _059490_/A 0.4601 ns (at most 0.32) [open]
           fail slew/func/TT: 4 pins over; worst _059490_/A 0.4418 ns (at most 0.32) [open]
           fail slew/func/FF: 3 pins over; worst _059490_/A 0.4326 ns (at most 0.32) [open]
           fail setup/func/SS: -0.043995 ns (at least 0), s_axis_act_tvalid to u_act_store.g_write[0].u_write_gate.u_icg/ENA; 323 of 43201 endpoints miss [open]
   PASS  gatesim      24 of 24 items passed, 1106 s
   PASS  corners      11 of 11 items passed, 1107 s
   PASS  power        4 of 4 items passed, 1147 s
   OPEN  electrical   7 of 13 items passed, 1095 s
   OPEN  slack        35 of 36 items passed, 1102 s
   PASS  lvs          7 of 7 items passed, 1963 s
   PASS  ir           2 of 2 items passed, 2421 s
   PASS  exceptions   3 of 3 items passed, 3941 s
   OPEN  clocks       15 of 16 items passed, 3943 s
           fail port_skew/func/SS/clk: 0.03881 ns (at most 0.037), g_rx[3].u_rx.crd_slot[14]$_DFF_P_/CLK at 0.6352, mean 0.5964; 16 of 2983 port registers over
   PASS  constrained  19 of 19 items passed, 3943 s
   PASS  sdc          21 of 21 items passed, 3945 s
   PASS  routing      6 of 6 items passed, 4105 s
   PASS  mutants      2 of 2 items passed, 4671 s

OPEN marks a group whose only failing items are listed in
``signoff/pending``. IR drop is 1.30% on VDD and 1.39% on VSS (limit
1.5%). Port skew at the slow corner is 38.8 ps against 37 ps (58.7 ps in
run t32), with 16 of 2,983 port registers over; the typical and fast
corners pass. Mutants: 26 of 30 and 19 of 20 caught, the survivors those of
run t32.

The run then ended:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 7371 s
           fail rule/V5.S.1-2-3: 5 of 'Min. spacing between V5 : 33nm' at (97.55, 277.81) in wse, (327.90, 277.87) in wse, (637.31, 277.94) in wse and 2 more; stock blocks have none
           note: the deck ran on 628 of the die's 3139 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF FAIL wse (not signed off): 25 passed; failed: drc; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The five V5 markers stand at the slices' north edge, where the top's V5
cuts meet the slice's own V5 in the 0.3 um pin strip; the slice's abstract
obstructs M5 there but no cut layer. The run wrote no row to
``runs/signoff.csv``, since it failed.

The worst setup path
--------------------

The activation stream's ``s_axis_act_tvalid`` enables the clock gate of
write buffer 0. Its input delay (370 ps) counts from the registers' mean
clock arrival, but the gate's own clock pin lies 186 ps up the tree from the
registers it feeds (CTS-0927: the clock reaches a clock gate 179.7 ps before
its last register), and the gating check asks 84 ps of setup. The path of
three cells after the port buffer takes 116 ps. The tree builder's option to
copy clock gates nearer their registers (``-clone_clock_gates``) made no
copy in a trial run (t44, stopped after routing at the same -37.7 ps).
