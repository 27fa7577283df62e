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

![Routed top with its four slices](doc/images/wse_routed.png)

*Routed top level with its four slices, run t60 of `runs/`.*

## Status

The design is **not signed off**. Both levels are routed with no router
violation and have GDS. The slice `wse_slice` is signed off: its whole
sign-off run s10 gave SIGNOFF PASS with all 28 groups passing, at commit
9d08943, and recorded its figures in `runs/signoff.csv`; its layout is
unchanged since, and its abstract now also obstructs its own V5 cuts in
its pin strip (commit 36c2d04). The top's layout is run t60 (flow at commit
64cc6fe; `runs/t52_top_reference_view.rst`): the routed stage ends with
corrections made on sign-off's own extraction, which the layout tool's
extraction did not match (up to 14.5 ps apart on the strip's clock routes),
and now moves the last gate of a late path beside its end where the path
detoured to it. Sign-off's slack, electrical and clocks groups pass on it:
setup +3.3 ps (SS), hold +4.9 ps (FF), port skew 34.9 ps. Run t58, the
layout before, gave SIGNOFF OPEN in its whole sign-off run
(`runs/t58_top_signoff.rst`), every group passing but setup, which missed
by 3.9 ps at stack 1's strip clock gate enable; that enable now has
+114.9 ps. A whole sign-off run of run t60's layout is not yet recorded.
The RTL is frozen (see below).

Closed: specification, reference model, RTL of both levels, testbench with
its figures, coverage and mutants, gate-level runs from random starts, the
protocol models, constraints by mode, synthesis, floorplans, scan, placement,
clock trees, routing, fill and GDS of both levels, the slice's routed
abstract used at the top, equivalence of the layout netlists, port skew,
and the floorplan, reset, scan and route checks. Open: the item in
`signoff/pending` (global route overflow before detailed routing), a whole
`make signoff` run, and the two late changes.

| target | goal | measured | commit, run |
|---|---|---|---|
| block throughput (`bench_cycles_per_tile`) | 9.0 cycles per tile at most | 9.000 | 9d08943, sign-off bench, run s10 |
| slice burst (`bench_slice_tile_cycles`) | 32 cycles at most | 32.000 | 9d08943, sign-off bench, run s10 |
| bench runs | all pass | 12 of 12, 16 of 16 sign-off items | 9d08943, runs s10 and t58 |
| gate-level runs, three random starts and all ones | all pass | 24 of 24 at each level | runs s10 and t58 |
| line and branch coverage | 90% | 99.84% and 99.34% | 86edfaf, sign-off coverage group |
| mutants, top / slice draw | 26 of 30 and 14 of 20 in control | 28 and 19 / 28 and 18 caught | sign-off mutants group, top at commit 86edfaf, slice at 88e0e66 |
| slice cells | about 72,000 (ceiling 144,000) | 78,444 after synthesis | run s10 |
| top's own cells | planned 42,000 since the first synthesis (ceiling 56,000) | 41,494 after synthesis | runs t32, t50 |
| slice placed setup slack, slow corner | -37 ps or better | +16.1 ps | run s05 |
| top placed setup slack, slow corner | -37 ps or better | +24.2 ps on the uncorrected views (t20); -135.8 ps on the corrected views with ideal clocks (t32) | runs t20, t32 |
| slice routed setup / hold, SS TT FF | no violation | +12.3 / +8.5 ps worst | run s10, sign-off slack |
| top routed setup / hold, flow's routed stage on sign-off's extraction | no violation | +7.40 / +6.38 ps | 64cc6fe, run t60 |
| top routed setup / hold, sign-off | no violation | setup +3.3 ps (SS, func), hold +4.9 ps (FF) | 64cc6fe, run t60, sign-off slack |
| flat timing between registers across the levels, SS and FF, both modes | no violation | setup +7.6 ps (SS, func), hold +7.6 ps (FF); with the ports, hold -0.7 ps (FF, see below) | 50a7b9c, run t60, `make checks` |
| slice clock skew, clock pin slew at TT | slew 60 ps at most | 23.2 ps, 25.3 ps | run s07, sign-off clocks |
| top port skew, registers on port paths from their mean | 37 ps at most | 34.9 ps at worst over SS, TT and FF | 64cc6fe, run t60, sign-off clocks |
| router violations | none | slice 0, top 0 | runs s07, t60 |
| top slew at every pin | 320 ps at most | no pin over at any corner (5 in run t43) | run t60, sign-off electrical |
| global route overflow before detailed routing | none | slice 0; top 6,170 tracks, all within the router's reserve | runs s07, t50 (t60 routes it again, identically), open |
| SLVT share of the final layouts | 35% of cells at most | slice 8.9%, top 25.2% | runs s07, t60 |
| DRC and LVS | no class of error beyond a stock block's | slice pass (DRC on 92 of 459 windows); top LVS pass, DRC pass (628 of 3,139 windows) | runs s10, t58 |
| static IR drop | slice 1.0%, top 1.5% | slice 0.70% (estimate on the SRAMs' stated 5 mW); top 1.39% | runs s10, t58 |
| scan shift through every chain of the final netlists | all chains shift | slice 8 of 8, top 40 of 40 | runs s07, t60 |
| reset of the final netlists, four-state | no control output unknown | pass at both levels | runs s07, t60 |

A run's figures come from the scripts at the commit that added its row to
`runs/runs.csv`; its record in `runs/` gives the report lines.

`make signoff` has not yet been run as one command from a clean checkout
to its end; it runs the slice's sign-off beside the top's layout.
`make checks` passed on run t60's layout: flat timing at SS and FF in both
modes (its SPEF files come from sign-off's extractor, run on each level's
final DEF), the scan shift and four-state reset of both final netlists, the
SLVT share and the floorplan checks. Flat timing judges paths between
registers. With the ports included it reads -0.7 ps of hold at FF on four
inputs of the activation store (`s_axis_act_tdata[21]` to
`u_act_store.g_write[1].data[21]`), where sign-off reads +4.9 ps on the
same end: the port budgets count from the mean clock arrival of the
session's registers, and the flat session counts the slices' registers
too.

The flow's own final report reads the layout tool's extraction, which does
not match sign-off's; the top's route check therefore reads the figures that
the routed stage takes on sign-off's extractor (`5_2_reference.json`, see
`tools/README.rst`).

The open items, each with its figure, are in `signoff/pending`.

## RTL freeze

The RTL is frozen as of commit 385c0f6, its last change (the assertions'
hold-off until a reset has been seen). After it, an RTL change needs a
reason from a report, a review or a failing test. The outlines that join the
limits at freeze are:

| level | die width | die height | die area |
|---|---|---|---|
| `wse_slice` | 168.912 um | 267.84 um | 45,242 um2 |
| `wse` | 723.648 um | 420.39 um | 304,214 um2 |

## Using the repository

The project needs the installed tools of the `chip` machine: the sign-off
command `signoff`, the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator
and OpenROAD. `tools/` holds everything that names those four tools.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks, mutants, both levels at full size through detailed routing and fill with the route checks, the early sign-off run and the floorplan check on each level, and the equivalence of the last netlists |
| `make flow` | synthesis and layout of the slice and then the top (`make flow-slice`, `make flow-top`) |
| `make model` | the Murphi models of the slot and credit protocol (outside CI) |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command on both levels and the project's own checks (`make checks`: flat timing, scan shift, reset, SLVT and floorplan) |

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
