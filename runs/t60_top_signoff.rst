t60 and s11: make signoff from a clean checkout
================================================

``make signoff`` was run as one command on a clean clone of commit 3b19566,
with an empty home folder and the build folder on a cache disk
(``make signoff THREADS=8 SIGNOFF_JOBS=3``). It rebuilt both levels from the
RTL to GDS, ran the sign-off command on the slice beside the top's layout,
then on the top, each with ``--record``, and then ``make checks``. It took
3 h 00 min, from 06:45 to 09:45, and exited 0.

The rebuilt layouts are byte for byte those of the working runs: the top's
final DEF equals run t60's, and the slice's equals run s07's, which run s10
signed off. The slice's sign-off here is run s11.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS wse_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Top groups, with the time at which each ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1048 s
   PASS  corners      11 of 11 items passed, 1048 s
   PASS  ir           2 of 2 items passed, 2175 s
   PASS  clocks       16 of 16 items passed, 3555 s
   PASS  routing      6 of 6 items passed, 3765 s
   PASS  mutants      2 of 2 items passed, 4602 s
   PASS  drc          3 of 3 items passed, 6871 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top ``wse`` (t60)
     - slice ``wse_slice`` (s11)
   * - setup slack, worst over modes and corners
     - +3.3 ps (SS, func, ``s_axis_act_tdata[182]`` to
       ``u_act_store.g_write[1].data[182]``)
     - +12.3 ps
   * - hold slack
     - +4.9 ps (FF, ``u_act_store.g_write[1].data[21]``)
     - +8.5 ps
   * - port skew
     - 34.9 ps (37 allowed)
     - 8.9 ps
   * - clock pin slew at TT
     - 42.7 ps
     - 25.3 ps
   * - IR drop
     - 1.39% (9.7 mV on VSS; limit 1.5%)
     - 0.70%
   * - power
     - 679.5 mW, 587.6 mW of it in the slices and SRAMs
     - 129.4 mW
   * - DRC
     - no judged marker on 628 of 3,139 windows
     - no judged marker on 92 of 459 windows
   * - mutants caught
     - 26 of 30 and 19 of 20
     - 27 of 30 and 18 of 20
   * - coverage, lines and branches
     - 99.84% and 99.34%
     - 99.70% and 99.56%

The top's setup went from -3.9 ps in run t58 to +3.3 ps, its worst end now
an input of the activation store. The enable of stack 1's strip clock gate,
the end that missed in run t58, reads +114.9 ps after the routed stage moved
its AO21 beside the gate (``runs/t52_top_reference_view.rst``).

``make checks`` after the sign-off runs passed: flat timing between
registers +7.6 ps of setup at SS and +7.6 ps of hold at FF (with the ports,
-0.7 ps of hold at FF, where the port budgets count from a mean that
includes the slices' registers), scan shift through 8 chains of the slice
and 40 of the top, the four-state reset of both final netlists, SLVT at
8.9% and 25.2% of cells, and the floorplan checks.

What was not checked
--------------------

The DRC deck ran on a sample of windows at each level, as in every run of
the command on these blocks, and the SRAMs have no layout, so DRC and LVS
take them as their LEF pins. ASAP7 has no LVS deck: metal and vias were
traced to the cells' and blocks' pins. Power and IR drop rest on the SRAMs'
stated power. Global route before detailed routing still overflows at the
top (``signoff/pending``), which the command does not judge.

The bench that this run used was strengthened afterwards (commits e8a3bdd
to 88e0e66): the sign-off command's mutants group then caught 28 of 30 and
19 of 20 at the top (commit 86edfaf) and 28 of 30 and 18 of 20 at the slice
(commit 88e0e66), with coverage at 99.84% of lines and 99.34% of branches
at the top.
