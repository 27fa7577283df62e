s06, s07: clock tree and routing of the slice
=============================================

The slice was taken from its placement through the clock tree, global and
detailed routing, filler cells, the GDS and its routed views, and timed by
sign-off's slack, clocks and electrical checks. s06 starts from the
placement of s04. s07 starts from a new placement with a buffer on every
scan output and the repair's barred cells of s05, and is the slice that
``build/wse_slice/final/`` now holds.

Clock tree
----------

The tree is built from SLVT buffers (BUFx24 at the root, BUFx4, BUFx8 and
BUFx12f below) with a 25 ps skew bound and a 60 ps sink slew limit, on clock
wires estimated as M5. Its flops are clocked 290.1 to 309.6 ps after the
port at the slow corner and 163.5 to 182.7 ps at the fast one (s07).

The SRAM clock pins are taken off the clock while the tree is built and hung
on it afterwards, each through a buffer beside the SRAM on the inner tree
net that gives the lead nearest 40 ps over the SRAM's input flops at the
fast corner. The first ways of choosing that net missed in lead, pin slew or
the flops' skew:

.. list-table::
   :header-rows: 1

   * - SRAM clock taken from
     - lead at the fast corner
     - SRAM clock pin slew, slow
     - flops' clock spread, slow
   * - a buffer at the driver of the net that an estimate picks
     - -30 to +26 ps
     - 46 to 197 ps
     - not measured
   * - a buffer beside the SRAM, on any tree net within 30 um
     - 34 to 54 ps
     - 22 to 24 ps
     - 28.4 ps (three SRAMs loaded one flop leaf)
   * - as above, on inner nets within 60 um
     - 30 to 48 ps
     - 22 to 24 ps
     - 35.6 ps (long wires on the tree)
   * - a buffer at the inner net's pin
     - 24 to 47 ps
     - up to 87 ps
     - 25.8 ps
   * - a buffer beside the SRAM, fed by a small one at the net's pin
       beyond 10 um (s06)
     - 38 to 49 ps
     - 22 to 24 ps
     - 23.4 ps
   * - the same, each net also tried through the feed buffer, up to
       120 um (s07)
     - 33 to 47 ps
     - 22 to 24 ps
     - 19.5 ps

The lead is 64 to 90 ps at the slow corner, where every delay is about 1.7
times longer. The SRAM inputs keep over 260 ps of setup slack with it at
global route, and at least 19 ps of hold at the fast corner. With the taps
of the first row (three SRAMs behind their flops, the others up to 26 ps
ahead) the repair after the tree added 5,388 hold buffers, and with 38 to
49 ps of lead 4,608.

After the tree the constraints are read again, so that the port delays count
from the registers' mean clock arrival, and the setup check from ``scan_en``
is dropped for the rest of the flow. Sign-off's functional mode holds
``scan_en`` low and shift runs at 5 ns, while with it free the repair would
chase the scan enable's tree to every flop at 740 ps. Slews, setup and hold
are then repaired at both corners with 10 ps of hold margin.

Global route
------------

The first global route, with the platform's 25% of every layer held back,
left one or two tracks over on single gcell edges at the SRAMs' pin edges
and over the SRAMs, where M6 is the only horizontal layer. Holding back 10%
of M6, whose own tracks each have a free track beside them, gave no overflow
in a full route. A region adjustment around the SRAMs made it far worse
(1,441 tracks over) and was dropped. In s07 the first full route and the
incremental routes after each repair end with no overflow.

Results
-------

Timing after the clock tree and after global route is on estimated and
global-route wires, as the layout tool reads them with both corners loaded.
The last rows are sign-off's, on extracted wires with one corner a session.

.. list-table::
   :header-rows: 1

   * - figure
     - s06
     - s07
   * - setup, slow, after the tree
     - +12.4 ps
     - +16.8 ps
   * - hold, fast, after the tree
     - +10.0 ps
     - +10.0 ps
   * - setup, slow, at global route
     - +8.9 ps
     - +7.9 ps
   * - hold, fast, at global route
     - +10.2 ps
     - +10.1 ps
   * - global route overflow
     - 0 (1 track at the first route)
     - 0
   * - hold buffers (tree, global route)
     - 4,608 and 2,225
     - 4,841 and 2,312
   * - standard cells, without taps and fillers
     - 90,652 of 14,834 um2
     - 91,142 of 15,214 um2
   * - design area with taps and SRAMs
     - not recorded
     - 26,650 um2, 60% of the core
   * - wire
     - 574,509 um, 44,017 um on M6
     - 578,536 um, 44,157 um on M6
   * - router violations
     - 0
     - 0
   * - M6 wires or vias on a free track
     - 0
     - 0
   * - sign-off setup, SS / TT / FF
     - +18.4 / +108.7 / +150.5 ps
     - +12.3 / +109.6 / +151.3 ps
   * - sign-off hold, SS / TT / FF
     - +24.7 / +15.3 / +7.9 ps
     - +25.7 / +15.1 / +8.5 ps
   * - clock skew, port skew
     - 28.4 ps, 16.9 ps
     - 23.2 ps, 8.9 ps
   * - clock pin slew at TT (limit 60 ps)
     - 25.4 ps
     - 25.3 ps
   * - clock latency, SS / TT / FF
     - 263 / 206 / 176 ps
     - 259 / 203 / 173 ps

Sign-off of s06 passed slack and clocks and failed electrical:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 181 s
           fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], ...
   PASS  slack        36 of 36 items passed, 185 s
   PASS  clocks       10 of 10 items passed, 985 s

The stitching had hung each ``scan_out`` port straight on the net of its
chain's last flop, which also feeds logic. It now drives each port through a
buffer of its own beside the pin. s07 passes all three groups:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 257 s
   PASS  slack        36 of 36 items passed, 260 s
   PASS  clocks       10 of 10 items passed, 1134 s
   figures: period_ns=0.74 setup_slack_ns=0.012263 hold_slack_ns=0.008543

The worst setup path at SS runs through a block reduction's adder tree
(``aligned_sign[22]`` to ``partial_sum[63]`` in column 3), and the worst hold
at FF is a scan hop. Every slack through an SRAM rests on its typical-only
view.

The floorplan check passes all its items on the routed DEF, among them the
1,395 free M6 tracks and the eight chains through their hold buffers. The
routed abstract obstructs M6 in about 7,100 pieces on the slice's own tracks
and none on a free track.

Sign-off's layout groups pass on s07 as well. Its DRC deck ran on a sample
of the die, and its LVS traced metal and vias to the cells' pins, since
ASAP7 has no LVS deck:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 28 s
   PASS  grid         7 of 7 items passed, 54 s
   PASS  macros       7 of 7 items passed, 66 s
   PASS  routing      6 of 6 items passed, 338 s
   PASS  lvs          7 of 7 items passed, 145 s
   PASS  drc          3 of 3 items passed, 378 s
           note: the deck ran on 92 of the die's 459 windows; --seed draws others
           note: 46257 markers lie in 10 rules that stock blocks break too, and are not judged

The SRAMs have no layout and stand in both decks as their LEF pins.

The routed netlist of s07 (``build/wse_slice/final/wse_slice.v``) is equal
to the RTL by ``make eqcheck-slice SLICE_NETLIST=build/wse_slice/final/wse_slice.v``,
with ``scan_en`` held low and the scan outputs left out, in 35 s. Not run
here: the rest of sign-off (function, its own equivalence check, crossings,
constraints, antenna, power and IR drop), which needs a whole run.
