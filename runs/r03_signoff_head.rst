r03: make signoff from a clean checkout of commit 98eee9f
=========================================================

``make signoff THREADS=8`` was run as one command on a clean clone of
commit 98eee9f, standing beside the locked limits, with an empty home
folder and a new, empty build folder on a cache disk. It rebuilt the slice
and the top from the RTL to GDS and both late changes on them, ran the
sign-off command with its default ``--record`` on the four configurations
(``-j 4`` for the slices, beside the tops' layouts; ``-j 6`` for each top,
alone), and then ``make checks`` and ``make checks-eco``. It started at
19:34 and ended at 00:47 with exit status 0 (5 h 13 min).

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - slice, synthesis to GDS and views (``make flow-slice``)
     - 19:34
     - 19:37
   * - changed slice (``make eco-slice``)
     - 19:37
     - 19:38
   * - top, synthesis to GDS (``make flow-top``), and the changed top
       (``make eco-top``), beside the slices' sign-off
     - 19:38
     - 20:01
   * - ``signoff/wse_slice.toml``, ``-j 4``
     - 19:38
     - 20:24
   * - ``signoff/wse_slice_rne.toml``, ``-j 4``
     - 20:24
     - 21:14
   * - ``signoff/wse.toml``, ``-j 6``
     - 21:14
     - 22:51
   * - ``signoff/wse_round_robin.toml``, ``-j 6``
     - 22:51
     - 00:40
   * - ``make checks``, ``make checks-eco``
     - 00:40
     - 00:47

The times of the layout steps are those of their last files.

Rebuilt layouts
---------------

Every final DEF file and netlist that the run rebuilt equals, byte for
byte (``cmp``), the one of the working build on which runs s12, t62 and e04
were recorded: the slice's and the top's ``final/wse_slice.def``,
``final/wse_slice.v``, ``final/wse.def`` and ``final/wse.v``, and the late
changes' ``final/wse_slice.def``, ``final/wse_slice.v``,
``final/wse_slice.lef``, ``final/wse.def`` and ``final/wse.v``. The two
base GDS files have the same size as the working build's and differ only
in the dates of their library and structure records (243 records of the
slice's, 313 of the top's; every other record equal, read record by
record).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS wse_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wse_slice_rne: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS wse_round_robin: 30 passed; not applicable: antenna, rebuilt, faults, record

Each report (``report.json`` in the run's folder) reads ``release: false``
and lists nothing as not run. With ``--record`` the record group writes
the figures to ``runs/signoff.csv`` and compares nothing; the file at the
head of ``main`` is the one that this run wrote. Its slice rows equal
those of release 1.0; its top rows changed with the new layouts. The lock
group passed on all four configurations (2 of 2 items on the slices and
on ``wse``, 1 of 1 on ``wse_round_robin``).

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
     - +9.6 ps
     - +2.8 ps
   * - hold slack, worst (FF)
     - +8.5 ps
     - +8.5 ps
     - +6.4 ps
     - +4.6 ps
   * - port skew (37 ps allowed at the top)
     - 8.9 ps
     - 8.8 ps
     - 25.0 ps
     - 25.0 ps
   * - clock pin slew at TT
     - 25.3 ps
     - 25.3 ps
     - 33.9 ps
     - 34.1 ps
   * - static IR drop
     - 0.70%
     - 0.70%
     - 1.32%
     - 1.32%
   * - power, sign-off's workload
     - 129.4 mW
     - 129.4 mW
     - 681.2 mW
     - 681.6 mW
   * - mutants caught, all / control
     - 29 of 30 / 18 of 20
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
     - 41,498
     - 39,635
   * - cells added / removed / resized / moved
     - (none)
     - 453 / 43 / 0 / 0 of 91,552
     - (none)
     - 236 / 53 / 128 / 0 of 94,330
   * - DRC
     - no judged marker on 92 of 459 windows
     - no judged marker on 92 of 459 windows
     - no judged marker on 628 of 3,139 windows
     - no judged marker on 628 of 3,139 windows

Surviving mutants: slice 8 and 92 in both slices, 9 in the changed slice
(the base slice's draw counts the slice's own bench, which catches it),
98 in the base slice's control draw; top 11, 21 and 100 in both tops.
The README says why each survives.

Own checks
----------

Both passed, each on its revision's final netlists, DEF files and
sign-off's extraction of them:

.. code-block:: text

   base:    flat timing: slow func registers: setup WNS 8.5 ps, hold WNS 21.5 ps
            flat timing: fast func registers: setup WNS 255.1 ps, hold WNS 6.5 ps
            flat timing: fast func all paths, ports included: setup WNS 144.5 ps, hold WNS 3.5 ps
            slvt share: PASS, SLVT is 8.9% of cells, within 35.0%   (slice)
            slvt share: PASS, SLVT is 25.4% of cells, within 35.0%  (top)
            floorplan check wse_slice: 14 passed, 0 failed
            floorplan check wse: 12 passed, 0 failed
   changed: flat timing: slow func registers: setup WNS 1.4 ps, hold WNS 10.4 ps
            flat timing: fast func registers: setup WNS 253.9 ps, hold WNS 4.6 ps
            flat timing: fast func all paths, ports included: setup WNS 144.4 ps, hold WNS 3.7 ps
            slvt share: PASS, SLVT is 9.1% of cells, within 35.0%   (slice)
            slvt share: PASS, SLVT is 25.6% of cells, within 35.0%  (top)
            floorplan check wse_slice: 14 passed, 0 failed
            floorplan check wse: 12 passed, 0 failed

The shift mode passed at both corners in both revisions. Scan shift passed
through all chains of both revisions (slice 8 of 8, top 40 of 40, the
register clock's chain 39 among them), and the four-state reset passed on
all four final netlists.

Bench outside sign-off
----------------------

On a second clean clone of commit 98eee9f, beside the sign-off runs:
``make bench`` (the bench in Verilator, with the clock gate checks'
define) passed 12 of 12 runs, 9.000 cycles per tile and 32.000 per slice
tile, and ``make eco-bench ECO=top_round_robin`` passed 12 of 12 (9.000
and 32.000). ``make eco-bench ECO=slice_rne`` was stopped while it
compiled, to keep memory for the tops' sign-off runs, and was not run.
