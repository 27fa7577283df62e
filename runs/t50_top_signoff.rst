t50: whole sign-off run of the top
==================================

The routed top of run t50 (flow at commit 1668f4b, slice views from run
s10's layout with the abstract of commit 36c2d04; record
``runs/t45_top_late_paths.rst``), its GDS merged again in ``build/``, was
given to a whole sign-off run, ``signoff run signoff/wse.toml -j 6
--record``, with the pending list of commit 4ae7cd6, which no longer held a
row for port skew. Groups as they finished:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  crossings    8 of 8 items passed, 121 s
   PASS  placement    4 of 4 items passed, 126 s
   PASS  grid         7 of 7 items passed, 208 s
   PASS  rtl          6 of 6 items passed, 546 s
   PASS  bench        16 of 16 items passed, 753 s
   PASS  equiv        6 of 6 items passed, 765 s
   PASS  macros       11 of 11 items passed, 1177 s
   PASS  coverage     3 of 3 items passed, 1211 s
   PASS  electrical   13 of 13 items passed, 1309 s
   PASS  parasitics   3 of 3 items passed, 1312 s
   OPEN  slack        35 of 36 items passed, 1315 s
           fail setup/func/SS: -0.026282 ns (at least 0), g_rx[3].u_rx.strip_valid$_DFF_P_/QN to u_switch.g_slice[3].u_arbiter.request[3]$_DFF_P_/D; 49 of 43201 endpoints miss, by 0.3796 ns in all [open]
   PASS  corners      11 of 11 items passed, 1315 s
   PASS  power        4 of 4 items passed, 1476 s
   PASS  gatesim      24 of 24 items passed, 1553 s
   PASS  lvs          7 of 7 items passed, 1885 s
   PASS  ir           2 of 2 items passed, 2904 s
   PASS  routing      6 of 6 items passed, 4351 s
   PASS  exceptions   3 of 3 items passed, 4545 s
   FAIL  clocks       15 of 16 items passed, 4546 s
           fail port_skew/func/SS/clk: 0.040443 ns (at most 0.037), g_rx[3].u_rx.crd_slot[14]$_DFF_P_/CLK at 0.6363, mean 0.5959; 16 of 2983 port registers over
   PASS  constrained  19 of 19 items passed, 4546 s
   PASS  sdc          21 of 21 items passed, 4550 s
   PASS  mutants      2 of 2 items passed, 5738 s
   PASS  drc          3 of 3 items passed, 7882 s
           note: the deck ran on 628 of the die's 3139 windows; --seed draws others
           note: 473385 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: setup_slack_ns=-0.026282 hold_slack_ns=0.005304 cell_area_um2=14737 power_mw=679.46
   SIGNOFF FAIL wse (not signed off): 27 passed; failed: clocks; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

IR drop is 1.30% on VDD and 1.39% on VSS (limit 1.5%), both at
``clkbuf_leaf_107_clk``. Mutants: 26 of 30 and 19 of 20 caught, as in run
t43. DRC shows no V5 spacing marker: the slice's abstract now obstructs its
own V5 cuts in the strip of pins. The GDS has every cell of the database in
its place (``gds/cells``).

Port skew
---------

Port skew fails at the slow corner only (TT 33.3 ps and FF 33.1 ps pass):
``g_rx[3].u_rx.crd_slot[14]`` at 636.3 ps against a mean of 595.9 ps, 16
registers over, the same register and count as run t43. The routed stage's
port clock step read that register at 621.8 ps against a mean of 601.0 ps
(+20.8 ps) on the flow's own extraction and session, and the farthest port
register at 29.7 ps, so it moved none of the 16. Sign-off reads the south
strip's credit register about 20 ps later against the mean than the flow
does; the cause of that difference is not found yet. The pending row for
port skew had been dropped before this run on the flow's figure, so the
group fails rather than stands open; the row is back in
``signoff/pending``.

Setup
-----

49 ends miss at the slow corner in the functional mode, by 26.3 ps at
worst; hold meets by 5.3 ps. The kinds are those listed at the end of
``runs/t45_top_late_paths.rst``.
