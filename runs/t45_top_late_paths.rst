t45 to t50: the top's V5 cuts, long wire slew, late input paths and port skew
==============================================================================

Run t43's whole sign-off failed DRC on five V5 spacing markers at the
slices' north edge and left three groups open: slew at the far ends of
five long wires, setup (-44.0 ps, 323 ends) and port skew (38.8 ps
against 37 ps). Runs t45 to t50 take each on. Every run here starts from
the same synthesis and placement; t45 runs the whole flow (8 threads,
about 8 minutes), the later ones repeat detailed routing and finish on a
copy of t45's global route.

Figures are the flow's own (routed repair on extracted wires, both corners
in one session) and sign-off's ``--only slack,electrical`` groups, which
read their own extraction one corner at a time.

Run t45: V5 cuts obstructed, long wire repeaters
------------------------------------------------

The slice's abstract now obstructs each of its own 58 V5 cuts in the 0.3 um
strip of pins at its north edge, beside the M5 shapes that it obstructed
already; the top's router then keeps its own V5 cuts 33 nm away.

The five slew misses were all far ends of strip-to-FIFO long wires that
run at a slice's edge beside a channel. On the same wire sign-off read the
far end's slew 1.5 times as high as the router's timer (460 against 305 ps
at ``_059490_/A``; resistance 3.8 kOhm and capacitance 62 to 65 fF in both
extractions), so the flow saw no miss. The routed stage now puts a
repeater in the channel halfway along each long wire whose far end reads
over 200 ps in the flow and that runs within 12 um of a channel: 29 wires
in run t45, and 26 others over 200 ps lie farther from any channel and
were left.

The routed repair also prices period at 20 times area (it had stopped at
-37.7 ps in run t43 at the default price) and reads the constraints again
after the strip's clock is balanced.

.. code-block:: text

   flow, routed repair:  setup -41.0 ps, TNS -8,622 ps, hold +10.0 ps
   FAIL  electrical   13 of 14 items passed      (only the stale pending row)
   OPEN  slack        setup/func/SS: -0.044191 ns, s_axis_act_tvalid to
                      u_act_store.g_write[0].u_write_gate.u_icg/ENA; 322 of 43201 endpoints miss

Electrical passes: no pin over the slew limit at any corner. The pricing
did not move the worst path.

Diagnosis of the late paths (run t45)
-------------------------------------

The layout tool's report of failing paths on run t45 (functional mode,
slow scene) put 263 of the 327 late ends on ``s_axis_act_tdata`` into the
activation store's write registers. Each such path carries six to ten hold
buffers (250 to 300 ps at the slow corner) and keeps 33 to 40 ps of hold at
the fast corner, where the flow asks 10. The buffers were put in while the
tree was built (16,508 hold buffers at that stage); on the routed tree the
registers' clocks moved, and the routed repair takes no hold buffer out.
The window is narrow because the input's budget counts from the mean clock
arrival at its reference register with 5% OCV on both clock paths: at the
slow corner the capture clock reads 55 ps ahead of the reference, at the
fast one 76 ps behind it.

The worst path, ``s_axis_act_tvalid`` into the write clock gate's enable,
ran 91 um from its AO21x2 driver unbuffered (136 ps of slew, 83 ps of
setup at the gate), with the gate clocked 186 ps ahead of the reference
register, since the 256 registers behind it hang on a subtree of their own.

Run t46: hold buffers out of late input paths
---------------------------------------------

A last routed step takes out, for each end that misses setup, the hold
buffers in the chain that feeds it alone, slowest first, while the end
keeps 6 ps of hold in the flow, and buffers a clock gate's enable beside
its driver where the enable's slew is high.

.. code-block:: text

   flow:  471 hold buffers out, 2 enables buffered; setup -36.8 ps, TNS -992 ps, hold +5.1 ps
   PASS  electrical   13 of 13 items passed
   FAIL  slack        setup/func/SS: -0.029377 ns, g_rx[2].u_rx.strip_data[3]$_DFF_P_/QN to
                      g_rx[2].u_rx.request_pending$_DFFE_PP_/D; 55 of 43201 endpoints miss, by 0.6148 ns in all
   figures: setup_slack_ns=-0.029377 hold_slack_ns=0.003786

Runs t47 and t48: shared hold buffers, port clocks
--------------------------------------------------

Two more rounds take out one hold buffer at a time further up a late path,
where every hold path through it keeps the margin, with no two taken from
one late path or reaching one end in a round; a hold repair then mends any
end left under 6 ps. Run t47 buffered an enable a second time in its later
rounds and lost 7 ps there; from run t48 an enable is buffered once.

The routed stage also checks the 2,984 registers on port paths against
their mean clock arrival at the slow scene: those over 32 ps from it move
to a leaf of the same clock gate nearer the mean, or get a delay buffer if
early. In run t48 three early registers got one each, and the farthest
came from 39.9 to 29.7 ps in the flow.

.. code-block:: text

   flow:  round 1: 474 hold buffers out, 2 enables buffered
          round 2: 23 out; round 3: 2 out; hold repair: hold 5.1 -> 8.8 ps
          setup -36.8 ps, TNS -606 ps, hold +8.8 ps, area 207,541 um2, router violations 0
   PASS  electrical   13 of 13 items passed
   FAIL  slack        setup/func/SS: -0.029136 ns, m_axis_res_tready to u_result.u_output_gate.u_icg/ENA;
                      41 of 43201 endpoints miss, by 0.438 ns in all
   figures: setup_slack_ns=-0.029136 hold_slack_ns=0.005718

Run t49, with the enable bound at 30 in place of 60, buffered eight
enables and read -33.7 ps (42 ends): the bound went back to 60.

What is left at run t48
-----------------------

The 41 late ends at sign-off, by kind:

* clock gate enables, whose gates are clocked 160 to 190 ps ahead of their
  registers: the result output gate from ``m_axis_res_tready`` (-29.1 ps;
  the RVT gate asks 55 ps of setup), the strip gate of stack 1 from
  ``d2d1_rx_valid`` (-26.7 ps), the write and read gates of the activation
  store, three lane gates of slice 0's results (the slice's ``res_valid``
  crosses 490 um to them);
* the activation store's load counter from ``s_axis_act_tlast`` (-26.6 ps),
  whose hold buffers stand before shared logic;
* the strips' valid and data bits into the switch's arbiters and the
  receive FIFOs' request flags (-26.3 ps), 400 to 570 um away;
* the switch crossing (``data_select`` to ``in_data``, ``in_data`` to the
  slices), five SRAM write data pins and one register-file flag.

Run t50: SLVT clock gates at late enables
-----------------------------------------

In its first round the last routed step now swaps each clock gate at a late
enable for its SLVT twin, of the same footprint: nine gates in run t50
(the result output gate, the strip gate of stack 1, the activation store's
write and read gates and five lane gates).

.. code-block:: text

   flow:  round 1: 480 hold buffers out, 2 enables buffered, 9 clock gates swapped
          round 2: 38 out; round 3: 2 out; hold repair: hold 5.1 -> 8.8 ps
          setup -30.5 ps, TNS -532 ps, hold +8.8 ps, area 207,544 um2, router violations 0
   PASS  electrical   13 of 13 items passed
   FAIL  slack        setup/func/SS: -0.026282 ns, g_rx[3].u_rx.strip_valid$_DFF_P_/QN to
                      u_switch.g_slice[3].u_arbiter.request[3]$_DFF_P_/D; 49 of 43201 endpoints miss, by 0.3796 ns in all
   figures: setup_slack_ns=-0.026282 hold_slack_ns=0.005304

Run t50 is the top's layout at this point; its whole sign-off run is in
``runs/t50_top_signoff.rst``. The late ends left are of the kinds listed
above, the strips' bits into the arbiters now the worst.

A GDS written in another folder
-------------------------------

Runs t46 to t50 were made in copies of the build one folder deeper than
``build/``. The GDS merge there found none of the cells' LEFs (its paths
count from the DEF's folder) and made stand-in cells without outlines, so
that each mirrored cell stood a row (0.27 um) off its place;
sign-off's LVS of run t48 then failed with 516,992 cells out of place, and
that run was stopped. The GDS of run t50 was merged again in ``build/``,
where the merge finds its LEFs, before its sign-off run.

Run t51: strip valid and first bits as long wires (stopped)
-----------------------------------------------------------

Run t50's worst path runs from ``g_rx[3].u_rx.strip_valid`` through seven
repair buffers down a channel to the switch's arbiters. Run t51 gave the
strips' valid and first bits the long wires' treatment (``LONG_NETS`` on the
command line; 2,056 wires in place of 2,048) and ran the whole flow. The
placement moved: global route read -152.1 ps at the slow corner, on
``u_result.res_credit[0]`` to ``u_slice0/res_credit``, and the routed repair
stood at -170.1 ps with 16 pins over a limit after two rounds, when the run
was stopped. The setting was not kept.
