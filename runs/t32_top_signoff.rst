t32: first whole sign-off run of the top
========================================

The routed top of t32 was given to a whole sign-off run
(``signoff run signoff/wse.toml -j 3``) at commit 5e4bbc5, with the slice's
corrected views in ``build/wse_slice/final``.

.. code-block:: text

   PASS  size         2 of 2 items passed, 40 s
   FAIL  structure    5 of 6 items passed, 47 s
           fail unread_input: 10 unread inputs not listed under [[allow]] what = "unread_input": csr_addr[0], csr_addr[1], csr_wdata[24], ...
   PASS  design       14 of 14 items passed, 79 s
   PASS  placement    4 of 4 items passed, 350 s
   PASS  grid         7 of 7 items passed, 660 s
   PASS  crossings    8 of 8 items passed, 795 s
   FAIL  equiv        5 of 6 items passed, 825 s
           fail macros: 32 of 3516 macro inputs differ from the synthesised netlist: u_slice3/scan_in[0], ...
   PASS  coverage     3 of 3 items passed, 1918 s
   PASS  parasitics   3 of 3 items passed, 1929 s
   FAIL  electrical   6 of 13 items passed, 1930 s
           fail slew/func/SS: 1065 pins over; worst _059777_/A 0.7289 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: m_axis_res_tready
   FAIL  slack        35 of 36 items passed, 1932 s
           fail setup/func/SS: -0.043296 ns (at least 0), m_axis_res_tready to u_result.pending[3]$_DFF_P_/D; 540 of 43201 endpoints miss, by 12.53 ns in all
   PASS  corners      11 of 11 items passed, 1932 s
   PASS  power        4 of 4 items passed, 1978 s
   PASS  bench        16 of 16 items passed, 1986 s
   PASS  macros       11 of 11 items passed, 1989 s
   FAIL  rtl          5 of 6 items passed, 2038 s
   FAIL  lvs          6 of 7 items passed, 2146 s
           fail shorts: 3 shorts: _020150_ to net5320, _019834_ to net25682, _020041_ to net26748
   FAIL  ir           0 of 2 items passed, 2634 s
           fail drop/VDD: 8.0859 % (at most 1.5), 56.6 mV at u_slice2 (452.28, 143.504)
           fail drop/VSS: 7.7233 % (at most 1.5), 54.1 mV at u_slice3 (633.192, 143.568)
   PASS  gatesim      24 of 24 items passed, 3404 s

Causes and what followed:

- ``structure``: ``csr_addr`` bits 1 and 0 and ``csr_wdata`` bits 31 to 24
  are unread by design (byte address of 32-bit registers, no field above
  bit 23). They are now allowed with those reasons. ``equiv`` and ``rtl``:
  the RTL ties each slice's ``scan_in`` low and stitching joins them to the
  top's chains. They are now held at 0 in the functional comparison
  (``[[inserted]]``). Re-runs of these groups alone passed:
  ``PASS structure 7 of 7``, ``PASS rtl 6 of 6``, ``PASS equiv 6 of 6``.
- ``electrical``: the failing pins are the far ends of the 276 um
  strip-to-FIFO wires. Keeping their drivers at BUFx12f (run t33) left
  1,037 over, so the wire's resistance sets the slew. The port buffer on
  ``m_axis_res_tready`` passed in t33. Open.
- ``slack``: the worst path runs from ``m_axis_res_tready`` into the result
  path's credit counters, where the flow's final report read +2.0 ps. Open.
- ``lvs``: three shorts where top nets meet slice pins, which the router
  did not report. Not traced yet. Open.
- ``ir``: the drop peaks over the slices, where the top's M7 straps join
  the slices' 0.032 um M6 supply wires through single cuts. Which part of
  the path dominates has not been measured, and the grid has not been
  redesigned. Open.

The gate-level runs of the top's netlist passed from three random starts
and from all ones.

When this record was written the run had passed ``routing`` (6 of 6, at
4,698 s) and was still in DRC, with 139 windows read. Its DRC, mutants,
clock, SDC, constraint, exception, goal and record groups have no result
yet and are listed as open.

Later in the same run:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 7294 s
   PASS  constrained  19 of 19 items passed, 7295 s
   FAIL  clocks       13 of 16 items passed, 7295 s
           fail port_skew/func/SS/clk: 0.058675 ns (at most 0.037), g_rx[1].u_rx.strip_data[288]$_DFF_P_/CLK at 0.5538, mean 0.6125; 1524 of 2981 port registers over
   PASS  sdc          21 of 21 items passed, 7297 s
   PASS  mutants      2 of 2 items passed, 9358 s

The south strip's port registers are clocked up to 59 ps ahead of the mean
port register arrival, since the tree reaches them through the channels.
Open.
