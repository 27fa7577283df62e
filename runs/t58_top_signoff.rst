t58: whole sign-off run of the top
==================================

The routed top of run t58 (flow at commit fdf43b8, from run t50's global
route; record ``runs/t52_top_reference_view.rst``; slice views from run
s10's layout with the abstract of commit 36c2d04) was given to a whole
sign-off run, ``signoff run signoff/wse.toml -j 6 --record``, with the
pending list of commit b9a420d, which lists the one end expected to miss.
It took 2 h 23 min, DRC the last group at 8,542 s. Groups:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 52 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 64 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  crossings    8 of 8 items passed, 175 s
   PASS  grid         7 of 7 items passed, 259 s
   PASS  rtl          6 of 6 items passed, 263 s
   PASS  equiv        6 of 6 items passed, 400 s
   PASS  placement    4 of 4 items passed, 466 s
   PASS  bench        16 of 16 items passed, 1176 s
   PASS  coverage     3 of 3 items passed, 1211 s
   PASS  macros       11 of 11 items passed, 1398 s
   PASS  gatesim      24 of 24 items passed, 1413 s
   PASS  power        4 of 4 items passed, 1540 s
   PASS  parasitics   3 of 3 items passed, 1562 s
   PASS  electrical   13 of 13 items passed, 1562 s
   OPEN  slack        35 of 36 items passed, 1566 s
   PASS  corners      11 of 11 items passed, 1566 s
   PASS  ir           2 of 2 items passed, 2328 s
   PASS  lvs          7 of 7 items passed, 2708 s
   PASS  routing      6 of 6 items passed, 4591 s
   PASS  exceptions   3 of 3 items passed, 4610 s
   PASS  constrained  19 of 19 items passed, 4612 s
   PASS  clocks       16 of 16 items passed, 4612 s
   PASS  sdc          21 of 21 items passed, 4615 s
   PASS  mutants      2 of 2 items passed, 5854 s
   PASS  drc          3 of 3 items passed, 8542 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
           fail setup/func/SS: -0.003884 ns (at least 0), d2d1_rx_valid to g_rx[1].u_rx.u_strip_gate.u_icg/ENA; 1 of 43201 endpoints miss, by 0.003884 ns in all [open]
   SIGNOFF OPEN wse (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

The slack line's failing item is shown once, after the groups.

Figures
-------

- Setup: -3.9 ps at SS in the functional mode at one end of 43,201, the
  enable of stack 1's strip clock gate from ``d2d1_rx_valid``; +86.6 ps at
  TT and +127.9 ps at FF; the shift mode +88.9 ps at SS. The flow's last
  figures on the same extraction read +0.5 ps there; sign-off's port
  budgets take ``g_rx[2].u_rx.strip_data[256]`` as their reference register
  (as in run t55), 4.2 ps later than the flow's session did. In run t50, 49
  ends missed by up to 26.3 ps.
- Hold: +4.8 ps at FF, +14.8 ps at TT and +23.9 ps at SS, in both modes.
- Port skew: 34.8 ps at worst over the corners (37 ps allowed; 40.4 ps in
  run t50). Clock pin slew at TT 42.7 ps (60 allowed); clock latency
  596 ps.
- IR drop: 1.39% (9.7 mV; limit 1.5%). Power 679.5 mW, of which the
  slices' and SRAMs' 587.6 mW.
- DRC: the deck ran on 628 of 3,139 windows, with no marker in a judged
  rule (473,338 markers lie in 16 rules that stock blocks break too, which
  the command does not judge). LVS: metal and vias traced to the cells' and blocks' pins.
- Mutants: 26 of 30 and 19 of 20 caught, at the bar of 26 for the first
  draw. Survivor 16 of the first draw (``u_switch.g_slice[3].u_arbiter``,
  the owner register's enable stuck at 1) is equivalent, since the owner
  is cleared whenever the arbiter is idle, and is replaced only when its
  proof ends within about a minute: in a CI try started while this run
  was in its bench and mutant groups, it stayed undecided and the draw
  fell to 25 of 30, which fails. The CI try after it, with this run in
  DRC, caught 26.
