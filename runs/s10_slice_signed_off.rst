s10: the slice signed off
=========================

The routed slice of s07 was given to a whole sign-off run with
``--record`` (``signoff run signoff/wse_slice.toml -j 4 --record``) at
commit 9d08943, after the pending rows that s09 had cleared were removed.
Every group passed, and the run wrote its figures to ``runs/signoff.csv``,
which later runs are held to within 2% (that file is written by the
sign-off command and committed as it wrote it).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 503 s
   PASS  equiv        6 of 6 items passed, 503 s
   PASS  bench        15 of 15 items passed, 2251 s
   PASS  ir           2 of 2 items passed, 2481 s
   PASS  gatesim      24 of 24 items passed, 2538 s
   PASS  drc          3 of 3 items passed, 3100 s
   PASS  mutants      2 of 2 items passed, 3191 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wse_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The DRC deck ran on 92 of the die's 459 windows, as in every run of the
command on this block, and the SRAMs have no layout, so DRC and LVS take
them as their LEF pins. Power and IR drop rest on the SRAMs' stated 5 mW.
