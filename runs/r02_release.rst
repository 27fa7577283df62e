r02: release 1.0, make signoff at the release bars from a clean checkout
=========================================================================

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` was run as one command
on a clean clone of commit 6732981, with an empty home folder and the build
folder on a cache disk. It rebuilt the slice and the top from the RTL to
GDS and both late changes on them, ran the sign-off command at the release
bars on the four configurations (``-j 4`` for the slices, beside the tops'
layouts; ``-j 6`` for each top, alone), and then ``make checks`` and
``make checks-eco``. It started at 23:21 and ended at 04:41 with exit status 0 (5 h 20 min).

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - slice, synthesis to GDS and views (``make flow-slice``)
     - 23:21
     - 23:23
   * - top, synthesis to GDS (``make flow-top``), beside the slice's sign-off
     - 23:23
     - 23:38
   * - both late changes (``make eco-slice``, ``make eco-top``)
     - 23:23
     - 23:52
   * - ``signoff/wse_slice.toml``, ``-j 4``
     - 23:23
     - 00:09
   * - ``signoff/wse_slice_rne.toml``, ``-j 4``
     - 00:09
     - 00:54
   * - ``signoff/wse.toml``, ``-j 6``
     - 00:54
     - 02:40
   * - ``signoff/wse_round_robin.toml``, ``-j 6``
     - 02:40
     - 04:35
   * - ``make checks``, ``make checks-eco``
     - 04:35
     - 04:41

Rebuilt layouts
---------------

Every final DEF file and netlist that the run rebuilt equals, byte for
byte (``cmp``), the one of the working build that the recorded runs signed
off: the slice's ``6_final.def`` and ``6_final.v`` (run s11), the top's
(run t60), and the late changes' ``final/wse_slice.def``,
``final/wse_slice.v``, ``final/wse.def`` and ``final/wse.v`` (runs e01 and
e03).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS wse_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wse_slice_rne: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS wse: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS wse_round_robin: 31 passed; not applicable: antenna, rebuilt, faults

Each report (``report.json`` in the run's folder) reads ``release: true``
and lists nothing as not run. No configuration reported an open item: the
project-own row of ``signoff/pending`` (the top's global route overflow)
did not count as open, as in run r01. Each record group compared the
configuration's recorded figures with ``runs/signoff.csv`` and passed
(17, 18, 18 and 19 figures).

The lock group of the two slices found nothing to compare: the clone stood
in a folder with no locked limits beside it, and the group said so. The limits were placed beside the clone before
the tops' runs began, and both tops' lock groups passed. The lock group
alone, run afterwards on the same clone (``signoff run NAME.toml --only
lock``, which a release does not allow), passed for ``wse_slice`` (2 of 2
items) and ``wse_slice_rne`` (1 of 1). The slices' whole runs at the
release bars were not repeated with the limits in place.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``wse_slice``
     - ``wse_slice_rne``
     - ``wse``
     - ``wse_round_robin``
   * - setup slack, worst (SS, func)
     - +12.3 ps
     - +12.3 ps
     - +3.3 ps
     - +1.3 ps
   * - hold slack, worst (FF)
     - +8.5 ps
     - +8.5 ps
     - +4.9 ps
     - +1.7 ps
   * - port skew (37 ps allowed at the top)
     - 8.9 ps
     - 8.8 ps
     - 34.9 ps
     - 34.8 ps
   * - clock pin slew at TT
     - 25.3 ps
     - 25.3 ps
     - 42.7 ps
     - 42.7 ps
   * - static IR drop
     - 0.70%
     - 0.70%
     - 1.39%
     - 1.39%
   * - power, sign-off's workload
     - 129.4 mW
     - 129.4 mW
     - 679.5 mW
     - 679.9 mW
   * - mutants caught, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - coverage, lines and branches
     - 99.70% and 99.56%
     - 99.70% and 99.57%
     - 99.84% and 99.34%
     - 99.84% and 99.35%
   * - cells after synthesis
     - 78,444
     - 76,911
     - 41,482
     - 39,648
   * - cells added / removed / resized / moved
     - (none)
     - 453 / 43 / 0 / 0 of 91,552
     - (none)
     - 230 / 61 / 117 / 0 of 95,597
   * - DRC
     - no judged marker on 92 of 459 windows
     - no judged marker on 92 of 459 windows
     - no judged marker on 628 of 3,139 windows
     - no judged marker on 628 of 3,139 windows

Surviving mutants at the release bars: slice 8, 9, 92 and 98 in both
slices; top 11, 21 and 99 in both tops. They are those of runs r01 and
e03, and the README says why each survives.

Own checks
----------

Both passed, each on its revision's final netlists, DEF files and
sign-off's extraction of them:

.. code-block:: text

   base:    flat timing: slow func registers: setup WNS 7.6 ps, hold WNS 24.1 ps
            flat timing: fast func registers: setup WNS 253.0 ps, hold WNS 7.6 ps
            flat timing: fast func all paths, ports included: setup WNS 134.3 ps, hold WNS -0.7 ps
            slvt share: PASS, SLVT is 8.9% of cells, within 35.0%   (slice)
            slvt share: PASS, SLVT is 25.2% of cells, within 35.0%  (top)
            floorplan check wse_slice: 14 passed, 0 failed
            floorplan check wse: 12 passed, 0 failed
   changed: flat timing: slow func registers: setup WNS 4.6 ps, hold WNS 9.6 ps
            flat timing: fast func registers: setup WNS 253.2 ps, hold WNS 3.2 ps
            flat timing: fast func all paths, ports included: setup WNS 132.8 ps, hold WNS -4.8 ps
            slvt share: PASS, SLVT is 9.1% of cells, within 35.0%   (slice)
            slvt share: PASS, SLVT is 25.4% of cells, within 35.0%  (top)
            floorplan check wse_slice: 14 passed, 0 failed
            floorplan check wse: 12 passed, 0 failed

Scan shift passed through all chains of both revisions (slice 8 of 8, top
40 of 40, the register clock's chain 39 among them), and the four-state
reset passed on all four final netlists. The flat session's hold with the
ports (-0.7 and -4.8 ps at FF) is the known reading that the README
explains; the flat check judges paths between registers.

Bench at the release commit
---------------------------

On a second clean clone of commit 6732981, beside the sign-off runs:
``make bench`` (the bench in Verilator, with the clock gate checks'
define) passed 12 of 12 runs, 9.000 cycles per tile and 32.000
per slice tile; ``make eco-bench ECO=top_round_robin`` passed 12 of 12
(9.000 and 32.000, the four ports contending for one slice in the ``ooo``
run), and ``make eco-bench ECO=slice_rne`` passed 12 of 12 (9.000 and
32.000, the nearest-even cases in the ``numerics`` run). Each change's
bench runs on the RTL with that change's patches alone.
