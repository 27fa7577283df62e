# Tarim-WSE

Tarim-WSE is the weight-stream reorder and MXFP4 GEMV engine of an LLM decode
chiplet, in ASAP7 at 1.35 GHz (740 ps). Four die-to-die receive streams
deliver MXFP4 weight tiles out of order. The block puts each tile into a slot
of the reorder buffer of the slice that the tile's header names, each slice
consumes its tiles in sequence order, multiplies every weight row by a BF16
activation vector held on the block, and sends FP32 row sums on a 256-bit
AXI4-Stream. Slot credits go back to the stacks over the adapter's credit
ports.

The design has two levels: the slice `wse_slice` (reorder buffer with eight
SRAMs, 128 dequantizing lanes, block reductions, FP32 accumulators and the
result drain) is hardened once and placed four times, and the top `wse`
holds flit receive, the 4x4 tile switch, the credit manager, the activation
store (eight SRAMs), the result assembly and the register port.

![Placed top with its four slices](doc/images/wse_placed.png)

*Placed top level with its four slices, run t17 of `runs/`.*

## Status

The design is **not signed off**. The slice is routed, with GDS and routed
views, and passes sign-off's timing, layout and deck groups (run s07). The
top is placed and globally routed, with the switch crossing still short of
tracks; its clock tree, detailed routing and GDS are open. The slice's first
whole sign-off run (s08) failed gate-level simulation, because the top's RTL
assertions fire from random starts before reset acts, and two items whose
causes are mended but not yet re-run; the top has had no whole run.

Closed: specification, reference model, RTL of both levels, testbench with
its figures, coverage and mutants, the protocol models, constraints by mode,
synthesis, floorplans, scan, placement of both levels, the slice's clock
tree, routing, GDS and abstract, equivalence of the layout netlists, and the
floorplan, reset, scan and route checks. Open: the top's routing and clock
tree, whole sign-off runs at both levels, power and IR drop, and the two
late changes.

| target | goal | measured | commit, run |
|---|---|---|---|
| block throughput (`bench_cycles_per_tile`) | 9.0 cycles per tile at most | 9.000 | ebe54a4, bench `workload` |
| slice burst (`bench_slice_tile_cycles`) | 32 cycles at most | 32.000 | ebe54a4, bench `burst` |
| bench runs | all pass, 40 s at most together | 12 of 12 in 4.5 s | ebe54a4, `signoff run --only bench` |
| line and branch coverage | 90% | 99.83% and 99.27% | ebe54a4, sign-off coverage |
| mutants, top / slice draw | 26 of 30 and 14 of 20 in control | 26 and 19 / 27 and 18 caught | ebe54a4 and eaac729, sign-off mutants |
| slice cells | about 72,000 (ceiling 144,000) | 78,452 after synthesis | run s01 |
| top's own cells | planned 42,000 since the first synthesis (ceiling 56,000) | 41,508 after synthesis | run t01 |
| slice placed setup slack, slow corner | -37 ps or better | +16.1 ps | run s05 |
| top placed setup slack, slow corner | -37 ps or better | -16.6 ps | run t18 |
| slice routed setup / hold, SS TT FF | no violation | +12.3 / +8.5 ps worst | run s07, sign-off slack |
| slice clock skew, clock pin slew at TT | slew 60 ps at most | 23.2 ps, 25.3 ps | run s07, sign-off clocks |
| slice router violations, global route overflow | none | 0, 0 | run s07 |
| top global route overflow at the switch crossing | none | 13,009 (all within the router's reserve) | run t18, open |
| SLVT share | 35% of cells at most | slice 7.9%, top 18.5% | runs s05, t17 |
| slice DRC and LVS | no class of error beyond a stock block's | pass (DRC on 92 of 459 windows) | run s07 |
| static IR drop | slice 1.0%, top 1.5% | slice 0.70% (estimate on the SRAMs' stated 5 mW), top not run | run s08 |
| gate-level runs from random starts | all pass | 0 of 24 at the slice | run s08, open |

A run's figures come from the scripts at the commit that added its row to
`runs/runs.csv`; its record in `runs/` gives the report lines.

The open items, each with its figure, are in `signoff/pending`.

## Using the repository

The project needs the installed tools of the `chip` machine: the sign-off
command `signoff`, the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator
and OpenROAD. `tools/` holds everything that names those four tools.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks, mutants, the flow at full size as far as it goes, the early sign-off run and the floorplan check on each placed level, and the equivalence of the last netlist |
| `make flow` | synthesis and layout of the slice and then the top |
| `make model` | the Murphi models of the slot and credit protocol (outside CI) |
| `make signoff` | every level from a clean checkout, with the sign-off command and the project's own checks |

Build outputs go to `build/`, which can be a link to a cache folder.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | behaviour, numerics, slots and credits, job control, resets |
| `doc/interface.rst` | ports of both levels, register map, where requests meet |
| `doc/physical_plan.rst` | floorplan, power grid, scan and clock plan, with the derived sizes |
| `doc/constraints.rst` | timing budgets and exceptions |
| `doc/design_review.rst` | review findings and what covers each |
| `doc/protocol_models.rst` | the Murphi models |
| `doc/checks.rst`, `doc/floorplan_check.rst` | the project's own checks |
| `runs/` | run table and records |
