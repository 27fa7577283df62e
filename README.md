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

*Placed top level, run t05 of `runs/` (not routed).*

## Status

The design is **not signed off**. It is placed at both levels; clock trees,
routing, GDS and the full sign-off runs are still open.

| target | goal | measured | commit, run |
|---|---|---|---|
| block throughput (`bench_cycles_per_tile`) | 9.0 cycles per tile at most | 9.000 | 5f4d5ce, bench `workload` |
| slice burst (`bench_slice_tile_cycles`) | 32 cycles at most | 32.000 | 5f4d5ce, bench `burst` |
| bench runs | all pass | 11 of 11 | 5f4d5ce, `signoff run --only lock,design,bench` |
| line and branch coverage | 90% | 99.8% and 99.3% | 5f4d5ce, sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | 5f4d5ce, sign-off mutants |
| slice cells | about 72,000 (ceiling 144,000) | 78,452 after synthesis | run s01 |
| top cells (own) | planned 28,000, corrected to 42,000 (ceiling 56,000) | 41,508 after synthesis | run t01 |
| slice placed setup slack, slow corner | -37 ps or better | +26.3 ps | run s03 |
| top placed setup slack, slow corner | -37 ps or better | -12.8 ps (functional) | run t05 |
| top global-route overflow at the switch crossing | none | 259,427 | run t05, open |
| SLVT share | 35% of cells at most | slice 9.5%, top 18.1% | runs s03, t05 |
| setup and hold at every corner and mode after routing | no violation | not run yet | |
| static IR drop | slice 1.0%, top 1.5% | not run yet | |
| DRC, LVS, antennas | clean | not run yet | |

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
