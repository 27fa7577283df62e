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

The base revision is **signed off** at both levels. `make signoff`, run as
one command on a clean checkout of commit 3b19566, rebuilt both levels from
the RTL to GDS and gave SIGNOFF PASS on the slice `wse_slice` (run s11, 28
groups) and on the top `wse` (run t60, 29 groups), and `make checks` passed
after them (`runs/t60_top_signoff.rst`). The rebuilt layouts equal those of
the working runs byte for byte. The top's routed stage ends with
corrections made on sign-off's own extraction, which the layout tool's
extraction does not match (`runs/t52_top_reference_view.rst`). Its worst
setup at sign-off is +3.3 ps and its worst hold +4.9 ps; port skew is 34.9
ps of the 37 allowed. The RTL is frozen (see below). Since that run the
slice's sign-off also runs the slice's own bench (`tb/wse_slice_tb.sv`);
a whole run of it at the release bars passed on the same layout
(`runs/r01_release_trials.rst`).

Two late changes are built as stages on the routed base (see below and
`doc/physical_plan.rst`, section Late changes). Change 1 (the slice's FP32
accumulation rounds to nearest, ties to even) gives SIGNOFF PASS in its own
sign-off configuration `signoff/wse_slice_rne.toml`, whole, with its
figures recorded in `runs/signoff.csv` (run e01). Change 2 (round-robin
arbitration per slice at the top), built on the changed slice's views, gives
SIGNOFF PASS in `signoff/wse_round_robin.toml`, whole, with its figures
recorded (run e03, commit 358cce1): setup +1.3 ps, hold +1.7 ps, port skew
34.8 of 37 ps. Its stage ends by swapping the cells of its last late paths
to their SLVT twins on sign-off's extraction, which moves no cell or wire.
Each revision is thus signed off level by level in separate runs; one
`make signoff` over both revisions from a clean checkout has not been run
yet, and release 1.0 is not declared. At the release bars, on the working
builds, the base slice, the base top and the changed slice give SIGNOFF
PASS with every recorded figure measured again
(`runs/r01_release_trials.rst`); the changed top was not run there.

A trial of the activation store in two halves, each beside its own SRAMs,
took the top's global route overflow from 6,170 to 717 tracks at the same
band height (run t61). Its RTL change is kept as a patch in `runs/`, and
the top stays on the signed-off base until the change routes clean.

Closed: specification, reference model, RTL of both levels, testbench with
its figures, coverage and mutants, gate-level runs from random starts, the
protocol models, constraints by mode, synthesis, floorplans, scan, placement,
clock trees, routing, fill and GDS of both levels, the slice's routed
abstract used at the top, equivalence of the layout netlists, the whole
sign-off of both levels, `make signoff`, the floorplan, reset, scan and
route checks, the slice's outline as a locked goal, and both late
changes, each signed off in its own configuration.
Open: the item in `signoff/pending` (global route overflow at the top), the
release, and `make signoff` over both revisions from a clean checkout.

| target | goal | measured | commit, run |
|---|---|---|---|
| block throughput (`bench_cycles_per_tile`) | 9.0 cycles per tile at most | 9.000 | 3b19566, sign-off bench, run t60 |
| slice burst (`bench_slice_tile_cycles`) | 32 cycles at most | 32.000 | 3b19566, sign-off bench, run t60 |
| bench runs | all pass | 12 of 12, 16 of 16 sign-off items at the top; 12 of 12 in the simulator too | 3b19566, runs s11 and t60; 9f273d6, `make bench-sim` |
| gate-level runs, three random starts and all ones | all pass | 24 of 24 at each level | runs s11 and t60 |
| line and branch coverage | 90% | 99.84% and 99.34% | 86edfaf, sign-off coverage group |
| mutants, top / slice draw | 26 of 30 and 14 of 20 in control | 28 and 19 / 28 and 18 caught | sign-off mutants group, top at commit 86edfaf, slice at 88e0e66 |
| slice cells | about 72,000 (ceiling 144,000) | 78,444 after synthesis | runs s10 and s11, sign-off size |
| top's own cells | planned 42,000 since the first synthesis (ceiling 56,000) | 41,482 after synthesis | run t60, sign-off size |
| slice placed setup slack, slow corner | -37 ps or better | +16.1 ps | run s05 |
| top placed setup slack, slow corner | -37 ps or better | +24.2 ps on the uncorrected views (t20); -135.8 ps on the corrected views with ideal clocks (t32) | runs t20, t32 |
| slice routed setup / hold, SS TT FF | no violation | +12.3 / +8.5 ps worst | runs s10 and s11, sign-off slack |
| top routed setup / hold, flow's routed stage on sign-off's extraction | no violation | +7.40 / +6.38 ps | 64cc6fe, run t60 |
| top routed setup / hold, sign-off | no violation | setup +3.3 ps (SS, func), hold +4.9 ps (FF) | 3b19566, run t60, sign-off slack |
| flat timing between registers across the levels, SS and FF, both modes | no violation | setup +7.6 ps (SS, func), hold +7.6 ps (FF); with the ports, hold -0.7 ps (FF, see below) | 3b19566, run t60, `make checks` |
| slice clock skew, clock pin slew at TT | slew 60 ps at most | 23.2 ps, 25.3 ps | run s07, sign-off clocks |
| top port skew, registers on port paths from their mean | 37 ps at most | 34.9 ps at worst over SS, TT and FF | 3b19566, run t60, sign-off clocks |
| router violations | none | slice 0, top 0 | runs s07, t60 |
| top slew at every pin | 320 ps at most | no pin over at any corner (5 in run t43) | run t60, sign-off electrical |
| global route overflow before detailed routing | none | slice 0; top 6,170 tracks, all within the router's reserve | runs s07, t50 (t60 routes it again, identically), open |
| SLVT share of the final layouts | 35% of cells at most | slice 8.9%, top 25.2% | runs s11, t60, `make checks` |
| DRC and LVS | no class of error beyond a stock block's | slice pass (DRC on 92 of 459 windows); top LVS pass, DRC pass (628 of 3,139 windows) | runs s11, t60 |
| static IR drop | slice 1.0%, top 1.5% | slice 0.70% (estimate on the SRAMs' stated 5 mW); top 1.39% | runs s11, t60 |
| scan shift through every chain of the final netlists | all chains shift | slice 8 of 8, top 40 of 40 | runs s11, t60, `make checks` |
| late change 1, slice routed setup / hold, sign-off | no violation | +12.3 / +8.5 ps, SIGNOFF PASS | run e01 |
| late change 2, top setup / hold, sign-off | no violation | setup +1.3 ps (SS, func), hold +1.7 ps (FF), SIGNOFF PASS | 358cce1, run e03 |
| late change 2, top port skew | 37 ps at most | 34.8 ps | 358cce1, run e03, sign-off clocks |
| cells moved by a late change | 1% of the placed cells | 0 (slice), 0 (top) | runs e01, e03 |
| top global route overflow with the store in halves | none | 717 tracks (trial, RTL not taken in) | run t61 |
| reset of the final netlists, four-state | no control output unknown | pass at both levels | runs s11, t60, `make checks` |

A run's figures come from the scripts at the commit that added its row to
`runs/runs.csv`; its record in `runs/` gives the report lines.

`make signoff` ran to its end on a clean checkout of commit 3b19566 in
3 h 00 min and exited 0 (`runs/t60_top_signoff.rst`). It runs the slice's
sign-off beside the top's layout, then the top's, each writing its figures
to `runs/signoff.csv`, and then `make checks`: flat timing at SS and FF in
both modes (its SPEF files come from sign-off's extractor, run on each
level's final DEF), the scan shift and four-state reset of both final
netlists, the SLVT share and the floorplan checks. That run's bench caught
26 of 30 and 19 of 20 of the top's mutants; the bench has since caught 28
and 19 (the mutants row above). Of the mutants that still survive sign-off's draw,
five only change clock gating (top 11, 21 and 99, slice 8 and 92). The
specification now says when each clock gate must be open and when off
(section Clock gating), and `make bench` checks every gate against it on
the RTL and catches all five, each shown by applying the mutant by hand.
Sign-off's own draw cannot count them, because its design check refuses a
bench that reaches inside the design, so those checks stand behind a
define that only `make bench` sets. Slice mutant 9 is caught by the
slice's own bench (`tb/wse_slice_tb.sv`, run by sign-off as an extra
bench), which cuts a tile short with the next beat 0 in every slot; the
top's ports never do that. Slice mutant 98 cannot be shown: a flush resets
the activation FIFO's pointers, so the beat pushed during it is always
overwritten before any read. Flat timing judges paths between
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

## Late changes

Each change is a folder of patches in `eco/` (RTL, specification, bench),
applied by `make` to a copy of the tree, so that `rtl/` stays the base
that `make` rebuilds. Its stage starts from the level's routed base,
changes it into the newly synthesized netlist with the clock tree, pins
and outline frozen, and writes the level's final views under
`build/eco/NAME/final`. The cells moved are counted against sign-off's
placed cells (standard cells, taps, SRAMs and slices, without fillers).

| change | level | added | removed | resized | moved | nets rerouted | flops added (leaf, chain) | equivalence | sign-off |
|---|---|---|---|---|---|---|---|---|---|
| 1, round to nearest even (`eco/slice_rne`) | `wse_slice` | 453 | 43 | 0 | 0 of 91,552 | 681 | 3 (`u_datapath.u_accum_clock_gate`; chains 2, 3) | proved | SIGNOFF PASS (29 groups) |
| 2, round-robin per slice (`eco/top_round_robin`) | `wse` | 230 | 61 | 117 (SLVT twins) | 0 of 95,597 | 2,258 | 12 (ungated `clk` beside each arbiter; chain 35) | proved | SIGNOFF PASS (30 groups) |

The figures come from each change's sign-off configuration (frozen check),
runs e01 and e03. A CI run of commit d57f233 on a clean clone with an empty
home folder passed in 53 min 44 s; it rebuilt both levels and both changes,
and its changed layouts equal those of runs e01 and e02 byte for byte
(run e03's layout of change 2 came after it). Change 1's bench adds exact ties with even and odd significands,
a carry into the exponent, rounding up to and past the largest finite
value and the flush boundary to the numerics run, and checks every row
against the model's nearest-even setting; on the base RTL 10 of the 12
runs fail. Change 2's bench has all four ports contend for one slice in
the `ooo` run and checks that each wins in turn, none waiting behind more
than three tiles of others, also after an abort; `make eco-bench
ECO=top_round_robin` passes 12 of 12 with 9.000 cycles per tile and 32
per slice tile, and the base RTL fails it. The message model with a
round-robin pointer per slice passes in 3,994,490 states, and its new
known-bad rule (fixed priority) fails the wait check (`doc/protocol_models.rst`
in the changed tree).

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
| `make signoff` | both levels and both late changes from a clean checkout to GDS, the sign-off command on all four configurations (the slices' beside the tops' layouts, the tops one after the other), and the project's own checks on both revisions (`make checks`, `make checks-eco`: flat timing, scan shift, reset, SLVT and floorplan); `SIGNOFF_FLAGS=--release` runs each at the release bars and compares with the recorded figures |
| `make eco-slice`, `make eco-top` | the late changes on the routed base of each level; `make checks-eco` runs the project's checks on them |
| `make handoff` | GDS, LEF, the slice's Liberty per corner, netlists, SPEF per corner and a stand-alone SDC per mode of each revision, under `build/handoff/` |

Build outputs go to `build/`, which can be a link to a cache folder.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | behaviour, numerics, slots and credits, job control, resets |
| `doc/interface.rst` | ports of both levels, register map, where requests meet |
| `doc/physical_plan.rst` | floorplan, power grid, scan and clock plan, with the derived sizes |
| `doc/constraints.rst` | timing budgets and exceptions |
| `doc/integration.rst` | placement, supply, clocks, port budgets, resets, scan and hand-off views for the chiplet integrator |
| `doc/design_review.rst` | review findings and what covers each |
| `doc/protocol_models.rst` | the Murphi models |
| `doc/checks.rst`, `doc/floorplan_check.rst` | the project's own checks |
| `runs/` | run table and records |
