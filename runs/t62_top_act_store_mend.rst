t62: the top laid out again with the activation store's mend
=============================================================

An abort that landed while an activation vector streamed in took the rest
of that vector as a new load: the beats after the abort were written from
beat 0, the vector's ``tlast`` set ``LOADED``, and ``s_axis_act_tready``
stayed low, so the next vector was never taken and a start with ``REUSE``
low computed the job on the fragment. The store cleared its load count on
the abort and kept nothing that said a load was in progress. The mend
(commit 8c9a30c) adds one register that marks a load cut by an abort; the
rest of that load is taken with ``tready`` high, not written and not
counted, and the beat after its ``tlast`` begins a new load. The bench's
``jobs`` run now ends with the cut-load cases (``+test=abort_load`` runs
them alone); on the store before the mend it fails with 185 errors, the
first the write clock gate open for a dropped beat, and LOADED set by the
cut load's ``tlast``.

The change is in the top's RTL of both revisions, so the top was laid out
again from synthesis with ``make flow-top`` (8 threads), on the slice's
views rebuilt by ``make flow-slice``. Nothing else in the top's flow
changed; the late gate step of the routed stage moved no gate in this
layout.

.. list-table::
   :header-rows: 1

   * - figure
     - t60
     - t62
   * - cells after synthesis (sign-off's count)
     - 41,482
     - 41,498
   * - global route overflow before detailed routing
     - 6,170 tracks
     - 3,486 tracks (M7 2,675; tightest gcell 113% at (519.8, 28.5) um)
   * - router violations, antenna nets
     - 0, 0
     - 0, 0
   * - routed stage on sign-off's extraction, setup / hold
     - +7.40 / +6.38 ps
     - +9.03 / +6.26 ps
   * - cells to SLVT in the routed stage's reference view
     - (not recorded)
     - 602 in round 1, none in round 2
   * - port registers' clocks from their mean (slow scene)
     -
     - 24.9 ps (mean 555.2 ps)

.. code-block:: text

   reference view: round 1, 103 ends under the margin, 602 cells to SLVT
   reference view: round 2, 0 ends under the margin, 0 cells to SLVT
   reference view: last, setup 9.03 ps, hold 6.26 ps, port registers' clocks at the slow scene 24.9 ps from the register mean 555.2 ps
   route check wse: 4 passed, 0 failed
   equivalence: wse PASS (13 s)

The equivalence checker proves the final netlist (``build/wse/final/wse.v``)
equal to the mended RTL. The global route overflow stays the pending row
of ``signoff/pending``, at the new figure.

Sign-off
--------

The whole sign-off of ``signoff/wse.toml``, with ``--record``, ran at
commit afdcedf with ``-j 6`` in the working build (about 1 h 50 min). It passed
every group but one:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1042 s
   PASS  slack        36 of 36 items passed, 684 s
   PASS  ir           2 of 2 items passed, 1849 s
   PASS  gatesim      24 of 24 items passed, 1849 s
   PASS  lvs          7 of 7 items passed, 2281 s
   PASS  clocks       16 of 16 items passed, 3441 s
   PASS  mutants      2 of 2 items passed, 4306 s
         note: survivor 11 (all): rtl/common/wse_clock_gate.sv:16: ... test_enable inverted at pin SE of ...
         note: survivor 21 (all): rtl/slice/wse_datapath.sv:67: ... reset_active stuck at 0
         note: survivor 100 (control): rtl/slice/wse_accum.sv:151: ... reduce_enable stuck at 1
   PASS  drc          3 of 3 items passed
         note: the deck ran on 628 of the die's 3139 windows; --seed draws others
   FAIL  levels       0 of 1 items passed, 0 s
         fail wse_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL wse (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The levels group needs a passing sign-off run of the slice itself, on the
same GDS and RTL, in the build folder; this build was new and held none,
since the slice had been rebuilt (its layout reads the same slack as run
s11, +12.263 / +8.543 ps, in sign-off's slack group). For the same reason
the power group counted the top without its four slices (163.8 mW against
679.5 mW in run t60), so the figures that the run wrote to
``runs/signoff.csv`` were taken back out and are not recorded. The
``make signoff`` target runs the slices' sign-off before the tops'.

Once both slices had passed their own runs in the same build folder (run
s12), the levels and power groups alone were run again on this layout at
commit 25a4b10 (``--only levels,power``): levels passed (1 of 1), and the
block's power at sign-off's workload is 681.2 mW, of which the slices and
SRAMs take 587.6 mW (679.5 mW in run t60).

.. list-table::
   :header-rows: 1

   * - figure
     - t60 (release 1.0)
     - t62
   * - setup, worst (SS, func)
     - +3.3 ps
     - +9.6 ps
   * - hold, worst (FF)
     - +4.9 ps
     - +6.4 ps
   * - port skew of ``clk`` (37 ps allowed)
     - 34.9 ps
     - 25.0 ps
   * - clock pin slew at TT
     - 42.7 ps
     - 33.9 ps
   * - static IR drop, worst rail (1.5% allowed)
     - 1.39%
     - 1.32% (9.2 mV)
   * - mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - coverage, lines and branches
     - 99.84% and 99.34%
     - 99.84% and 99.34%
   * - wire length
     - 3,165,000 um
     - 3,150,033 um

Survivor 100 is release 1.0's survivor 99 (the accumulator's reduce
enable stuck open, which changes only clock gating), numbered one later
since the store gained a register.

``make checks`` passed on this layout at commit 0cbe5d5: flat timing
between registers +8.5 ps of setup (SS, func) and +6.5 ps of hold (FF),
+3.5 ps of hold at FF with the ports included (-0.7 ps on t60's layout);
scan shift through all 8 and 40 chains; the four-state reset of both
final netlists; SLVT 8.9% of the slice's cells and 25.4% of the top's;
floorplan checks of the slice (14 of 14) and the top (12 of 12).

The layout picture in the README and in ``doc/images/wse_routed.png`` is
redrawn from this run (``make picture-wse PICTURE_STAGE=6_final
PICTURE_RESOLUTION=0.25``).
