Timing constraints
==================

Tarim-WSE runs its datapath on ``clk`` and the register side of the register
port on ``reg_clk``, which is asynchronous to it. The block is built as two
levels, so each level has its own SDC: ``constraints/wse.sdc`` for the top and
``constraints/wse_slice.sdc`` for the slice. Both are written in ps and fF, as
the ASAP7 libraries are. Each file serves both modes, functional (``func``)
and scan shift (``shift``). The sign-off configurations in ``signoff/`` give
the times in ns.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - level
     - func period
     - shift period
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - top and slice
     - 740 ps
     - 5000 ps
     - 22 ps
     - 8 ps
   * - ``reg_clk``
     - top
     - 4000 ps
     - 5000 ps
     - 120 ps in func, 22 ps in shift
     - 8 ps

The core target of 1.35 GHz is 740.7 ps, and the specification's limit is
0.7407 ns. The SDC uses 740 ps (1.351 GHz), which is slightly tighter and
gives budgets in whole picoseconds. The hold uncertainty applies at the fast
corner as well as the slow one.

On-chip variation
-----------------

Every cell and net delay is derated 5% each way (0.95 early, 1.05 late), on
data and clock paths alike. The ``fakeram_256x128`` SRAM has only a typical
Liberty view, so its delays are derated 10% each way instead, and its setup
and hold checks are lengthened by 10% as well. The timer scales setup checks
by the late check derate and hold checks by the early one, which is why both
check derates are 1.10. The SRAM figures that the flow then works to are:

.. list-table::
   :header-rows: 1

   * - SRAM figure
     - Liberty (typical)
     - as timed
   * - clock to output, late
     - 218 ps
     - 240 ps
   * - setup
     - 50 ps
     - 55 ps
   * - hold, at every corner
     - 50 ps
     - 55 ps

Every slack that passes through an SRAM rests on this typical view and is an
estimate.

Port budgets of the top
-----------------------

Each port delay counts from the mean clock arrival at the registers, not from
the clock pin. The SDC sources sign-off's helper ``/opt/signoff/sdc.tcl`` and
takes ``at_mean_arrival clk`` (or ``reg_clk``). Before the clock tree this is
the ideal clock. After it, the flow must read the SDC again with
``::clock_tree_built`` set to 1, and each port delay is then referred to the
register whose clock arrives nearest the mean at every corner.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input and output delay (func)
     - left inside the block
   * - flit receive and credit return
     - ``d2d*``
     - ``clk``
     - 300 ps
     - 418 ps
   * - activations and results
     - ``s_axis_act_*``, ``m_axis_res_*``
     - ``clk``
     - 370 ps
     - 348 ps
   * - register port
     - ``csr_*``
     - ``reg_clk``
     - 1800 ps
     - 2080 ps
   * - scan, chains 0 to 38
     - ``scan_en``, ``scan_in[38:0]``, ``scan_out[38:0]``
     - ``clk``
     - 20% of the period (148 ps)
     - 570 ps
   * - scan, chain 39
     - ``scan_in[39]``, ``scan_out[39]``
     - ``reg_clk``
     - 20% of the period (800 ps)
     - 3080 ps

The last column is the period less the port delay and the setup uncertainty.
It must hold the port's buffer, the wire to the register next to the pin and
that register's setup or clock to output. For the adapter ports, which abut
the south edge, that is the pin to south-strip register path of about 400 ps
in the physical plan. Every minimum delay is 0 ps, so each port register keeps
its hold check. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every
output drives 4 fF.

The scan ports carry no functional traffic, so they take a fifth of their
clock's period in every mode, as in scan shift. In sign-off's functional mode
``scan_en`` is held at 0 and its budget does not matter.

The slice boundary
------------------

Every slice input is registered next to its pin and every output comes from a
register. Of the 740 ps between a top register and a slice register, the top
keeps 60% (444 ps) for its side and the slice 40% (296 ps). The slice SDC
therefore sets 444 ps of input and output delay on every functional port,
against the mean arrival of the slice's own tree, which leaves 274 ps inside
the slice after the setup uncertainty. The same budgets stand as port limits
in ``signoff/wse_slice.toml``.

The slice's ``rst_n`` is the top's synchronized reset, registered again at the
slice boundary, so it is a synchronous input with the same 444 ps budget. The
top wires chains 0 to 31 straight from its own scan ports to the slices, so
the slice's ``scan_in`` and ``scan_out`` take the same split. Only
``scan_en``, which reaches every flop and clock gate, keeps a fifth of the
period.

Resets and crossings
--------------------

``rst_n`` and ``reg_rst_n`` are asynchronous. Each enters only the first stage
of the two-flop reset synchronizer of its own domain (``u_core_reset_sync``
and ``u_reg_reset_sync``). The SDC starts each pin on its own clock with no
input delay, bounds it with ``set_max_delay 740 -ignore_clock_latency`` and
removes its hold check with ``set_false_path -hold``.

The register port crosses between the two clocks in four places:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - kind
   * - request level ``u_regs.port_request`` (``reg_clk``)
     - ``u_regs.u_request_sync`` (``clk``)
     - two-flop synchronizer
   * - acknowledge level ``u_regs.core_ack`` (``clk``)
     - ``u_regs.u_ack_sync`` (``reg_clk``)
     - two-flop synchronizer
   * - held fields ``u_regs.port_write``, ``port_offset``, ``port_wdata``
     - core registers, in the access cycle
     - qualified by the synchronized request
   * - read data ``u_regs.core_rdata``
     - ``csr_rdata``
     - qualified by the synchronized acknowledge

Every path between ``clk`` and ``reg_clk``, in both directions, is bounded by
``set_max_delay 740 -ignore_clock_latency`` with ``set_false_path -hold``.
Clock groups and full false paths are not used, because they would leave a
crossing wire unbounded. The bound is one core period. The held fields are
loaded in the same ``reg_clk`` cycle as the request level, and the core uses
them two ``clk`` edges after its first synchronizer stage has seen the
request, so they are settled with at least one core period to spare. The read
data is loaded with the acknowledge level, and the register side takes it at
least one ``reg_clk`` period after the acknowledge reaches its synchronizer.

The crossings keep the same bounds in scan shift. The sign-off configuration
lists each crossing with its scheme. In scan shift the synchronizers' second
stages are on the chains, so the raw resets there reach only the unscanned
first stages.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - periods
     - ``scan_en``
     - port budgets
   * - ``func``
     - 740 ps and 4000 ps
     - held at 0
     - as in the tables above
   * - ``shift``
     - 5000 ps on every clock
     - held at 1
     - 20% of the period (1000 ps) in and out on every port

Sign-off names the mode in ``SIGNOFF_MODE`` and the SDC holds ``scan_en`` to
match. Read without a mode, the SDC gives the functional budgets and leaves
``scan_en`` free. Synthesis and the flow read it that way, so the flow also
times the shift paths at the core period and repairs their hold. Scan chain
hops are short flop to flop paths, which need hold buffers at the fast corner
and nothing else.

When you write the slice's timing views, set ``::wse_undriven_ports`` to 1
before reading the SDC. The ports are then left undriven, because a view would
otherwise count the clock port's driver into every arc. Write each corner's
view in a session of its own. The top's sign-off needs three distinct views
(slow, typical and fast) in ``build/wse_slice/final``.

Checking the constraints
------------------------

Hold an SDC to the specification's limits with sign-off's early run, on a
synthesized netlist or a placed DEF::

    signoff run signoff/wse_slice.toml --early build/wse_slice/synth/wse_slice.v
    signoff run signoff/wse.toml --early build/wse/synth/wse.v

The early run of the top times the paths into the slices only where the
slice's Liberty exists. To use trial views before the final ones, point the
top at them with ``-D slice_views=DIR``.
