t34 to t42: the top's long wires, supply pins, pin strip and strip clock
=========================================================================

Run t32's whole sign-off run failed on slew at the far ends of the 2,048
strip-to-FIFO wires (1,065 pins at SS), three shorts at slice pins, static
IR drop (8.09%), setup (-43.3 ps) and the port skew of the strip registers
(58.7 ps). These runs took those on. The layout tool ran on 7 or 8 threads;
runs t34, t38 and t42 started from the clock tree of an earlier run (t32,
t35 and t41), the others from the synthesized netlist. Figures of the
layout flow are its routed repair's (setup and hold on extracted wires
after the constraints are read again on the routed tree); sign-off figures
come from ``signoff run`` limited to the groups named.

What the extraction showed
--------------------------

In run t32's sign-off extraction, the wire behind the worst far end
(``long_wire_706``) had 74.8 fF, of which 33.0 and 32.5 fF were coupling to
the two long wires beside it, and 3,448 ohm of M7. The strip registers of
stack 0 stood between x = 70 and 175 um, under the receive FIFO (95 to
175 um), so the 512 wires ran packed over about 100 um.

The three shorts were between top wires and the slice's own M5 in the
0.3 um strip that the abstract left open at the north pins: for example the
slice's ``res_row_block[0]`` runs on M5 at x = 37.164 um to y = 267.768 um
beside its pin at x = 37.404 um, where the top routed ``net5320``.

The top's drop analysis put each slice pin box's share of the slice's
current at the box's middle: with one box a wire, 1.15 mA entered the
middle of a 0.032 um M6 wire 5.5 um from the nearest M7 strap of its net.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - t34
     - non-default rule of twice the width and spacing on M7 for the long
       wires
     - detailed routing stopped with 80,804 violations, most where the
       wires leave M7 in the strip and at the foot of the band
   * - (abstract)
     - slice abstract: M5 shapes in the pin strip obstructed (144), supply
       pins drawn as one box a strap (6,747 a net)
     - sign-off's ir group on t32's layout: 1.19% VDD, 1.23% VSS (was
       8.09% and 7.72%)
   * - t35
     - new abstract; two of three M7 tracks over the whole height of each
       slice obstructed; port buffer on ``m_axis_res_tready``
     - detailed routing stopped at 111,487 violations, long wires shorting
       where they close in on their receive FIFO
   * - t36, t37
     - obstructions leave the slice's bottom 10 and top 50 um open; t37
       also lets the long wires turn on M6
     - stopped after the second pass, over 100,000 violations each
   * - t38
     - no obstructions; constraints read again after routing; the layout
       tool's ``repair_clock_tree`` on the routed tree
     - routed with no violation; the tree's skew went from 170.0 to
       167.7 ps only, and setup from -91.4 to -103.8 ps; routed repair
       -102.2 ps, hold +10.1 ps
   * - t39
     - strip registers in 16 boxes by bit, far-end cells in boxes of the
       same span at the foot of the band
     - routed with no violation; sign-off: 471 pins over the slew limit at
       SS (worst 740 ps, on wires that ended at logic without a far-end
       cell), setup -41.2 ps, LVS passes
   * - t41
     - far-end buffer where a wire reached logic; the strip's clock balanced
       after routing
     - sign-off: 379 pins over at SS (worst 601.7 ps), the neighbours in a
       column still at the minimum pitch (26 and 28 fF of coupling), setup
       -42.6 ps, IR drop 1.23% VDD and 1.27% VSS (passes)
   * - t42
     - t41's clock tree with the M7 obstructions over the slices (bottom
       10 and top 50 um open)
     - routed with no violation; strip clock two BUFx4, 512.1 to 555.7 ps
       against the others' 558.3 ps; sign-off: 53 pins over at SS (2 at TT
       and FF), setup -85.9 ps, output setup -34.9 ps, hold +8.1 ps

   * - t43
     - t42's flow with the long wires' drivers kept from repair (from the
       synthesized netlist)
     - routed with no violation; strip clock two BUFx4, 559.4 to 600.1 ps
       against the others' 594.8 ps; routed repair -37.7 ps, hold +10.1 ps;
       sign-off: 5 pins over the slew limit at SS (worst 460.1 ps), setup
       -44.0 ps on ``s_axis_act_tvalid`` into the activation store's write
       clock gate, the credit outputs met, hold +7.5 ps

Sign-off groups on run t42
--------------------------

``signoff run`` with the files of run t42, ``--only electrical,slack``:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 441 s
           fail slew/func/SS: 53 pins over; worst _059523_/A 0.5585 ns (at most 0.32), long_drive_645/Y 0.447 ns (at most 0.32)
           fail slew/func/TT: 2 pins over; worst _059523_/A 0.4341 ns (at most 0.32), _059548_/A 0.3656 ns (at most 0.32)
           fail slew/func/FF: 2 pins over; worst _059523_/A 0.3805 ns (at most 0.32), _059548_/A 0.3599 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed, 442 s
           fail setup/func/SS: -0.085887 ns (at least 0), g_rx[0].u_rx.strip_data[3]$_DFF_P_/QN to g_rx[0].u_rx.request_pending$_DFFE_PP_/D; 273 of 43201 endpoints miss, by 3.738 ns in all
           fail output_setup/func/SS: -0.034932 ns (at least 0), g_rx[2].u_rx.crd_init$_DFF_P_/QN to d2d2_crd_init; 57 of 438 endpoints miss, by 1.037 ns in all
   figures: period_ns=0.74 setup_slack_ns=-0.085887 hold_slack_ns=0.008067

The worst setup path runs from a strip register through its long wire and
far-end buffer into the receive FIFO's request logic, and carries five hold
buffers (185 ps) near its end, which the routed repair put in for hold at
the same endpoint. The strip's clock now comes 43 ps later than in run t41,
which the paths launched in the strip pay for. The port paths from the
strip to the credit outputs lose the same.

Sign-off groups on run t43
--------------------------

``signoff run`` with the files of run t43, ``--only electrical,slack``:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 624 s
           fail slew/func/SS: 5 pins over; worst _059490_/A 0.4601 ns (at most 0.32), _059480_/A 0.357 ns (at most 0.32)
           fail slew/func/TT: 4 pins over; worst _059490_/A 0.4418 ns (at most 0.32), _059480_/A 0.3414 ns (at most 0.32)
           fail slew/func/FF: 3 pins over; worst _059490_/A 0.4326 ns (at most 0.32), _059480_/A 0.3337 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 626 s
           fail setup/func/SS: -0.043995 ns (at least 0), s_axis_act_tvalid to u_act_store.g_write[0].u_write_gate.u_icg/ENA; 323 of 43201 endpoints miss, by 7.797 ns in all
   figures: period_ns=0.74 setup_slack_ns=-0.043995 hold_slack_ns=0.007484

Run t43 is the top's layout at this point; its whole sign-off run is
recorded in ``runs/t43_top_signoff.rst``.

Left open
---------

* In run t42, setup on the strip's paths and the credit outputs, which the
  strip's later clock made worse; run t43's stronger drivers won that back
  (the credit outputs meet), and the hold buffers on the request path were
  not traced to the hold path that wanted them.
* In run t42, 53 pins over the slew limit at SS: the repairs had sized 860
  of the 2,048 long-wire drivers down to BUFx2 (140) or BUFx4 (720) from
  the BUFx12f put in (``long_drive_645``, a BUFx2, had 447 ps at its own
  output). Run t43 keeps them, and 5 far ends stay over the limit.
* Setup of run t43 on the activation input's path into the write clock
  gate (-44.0 ps); not yet traced.
