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

<img src="doc/images/wse_routed.png" width="600" alt="Routed top level with its four slices">

*Routed top level with its four slices, 724 x 420 um, run t60 of `runs/`.*

## Release 1.0

Release 1.0 is commit 6732981. It holds two revisions, each signed off at
both levels:

| revision | slice | top | what it is |
|---|---|---|---|
| base | `wse_slice` | `wse` | the frozen RTL (commit 385c0f6) and the layouts that `make` builds from it |
| changed | `wse_slice_rne` | `wse_round_robin` | the base with late change 1 (the slice's FP32 row accumulation rounds to nearest, ties to even) and late change 2 (round-robin arbitration per slice at the top), built as stages on the routed base |

`make signoff SIGNOFF_FLAGS=--release THREADS=8` ran once on a clean
checkout of commit 6732981 with an empty home folder, in 5 h 20 min, and exited 0 (run r02,
`runs/r02_release.rst`). It rebuilt both levels and both late changes from
the RTL; the rebuilt final DEF files and netlists equal those of runs s11,
t60, e01 and e03 byte for byte. The sign-off command then judged each
configuration at the release bars, comparing every recorded figure with
`runs/signoff.csv`:

| configuration | verdict | groups passed | reported open |
|---|---|---|---|
| `signoff/wse_slice.toml` | SIGNOFF PASS | 28 (lock not applicable, see below) | nothing |
| `signoff/wse.toml` | SIGNOFF PASS | 30 | nothing |
| `signoff/wse_slice_rne.toml` | SIGNOFF PASS | 29 (lock not applicable, see below) | nothing |
| `signoff/wse_round_robin.toml` | SIGNOFF PASS | 31 | nothing |

`make checks` (base) and `make checks-eco` (changed revision) passed after them: flat timing at SS and FF in both modes, scan shift through all 8 and 40 chains of each final netlist, the four-state reset, the SLVT share and the floorplan checks. The checkout stood in a folder with no locked limits beside
it, so the two slices' runs, which came first, found nothing for their lock
group to compare; the limits were put beside the checkout before the tops'
runs began, whose lock groups passed. The lock group alone, run on the same
checkout afterwards, passed for both slice configurations. The project-own
row in `signoff/pending` (global route overflow at the top, below) did not
count as open at the release bars.

## Targets and measured results

Every figure names its commit and run. Run r02 is the release run above, at
commit 6732981; a figure of r02 is read from the sign-off command's report
of that configuration (`report.json`) or from `make checks` (base) and
`make checks-eco` (changed revision) at its end. Older runs' figures come
from the scripts at the commit that added their row to `runs/runs.csv`;
their records in `runs/` give the report lines.

| target | goal | base revision | changed revision |
|---|---|---|---|
| block throughput (`bench_cycles_per_tile`) | 9.0 cycles per tile at most | 9.000 (6732981, r02) | 9.000 (6732981, r02) |
| slice burst (`bench_slice_tile_cycles`) | 32 cycles at most | 32.000 (6732981, r02) | 32.000 (6732981, r02) |
| sign-off bench items | all pass | slice 15 of 15, top 16 of 16 (6732981, r02) | slice 15 of 15, top 16 of 16 (6732981, r02) |
| bench runs outside sign-off | all pass | 12 of 12 in the simulator (9f273d6, `make bench-sim`); 12 of 12 in Verilator with the clock gate checks (6732981, r02, `make bench`) | change 2's bench 12 of 12 in Verilator (6732981, r02, `make eco-bench ECO=top_round_robin`); change 1's bench 12 of 12 (6732981, r02, `make eco-bench ECO=slice_rne`) |
| gate-level runs, three random starts and all ones | all pass | 24 of 24 at each level (6732981, r02) | 24 of 24 at each level (6732981, r02) |
| line and branch coverage | 90% | slice 99.70% and 99.56%, top 99.84% and 99.34% (6732981, r02) | slice 99.70% and 99.57%, top 99.84% and 99.35% (6732981, r02) |
| mutants caught, all / control | 26 of 30 and 14 of 20 | slice 28 and 18, top 28 and 19 (6732981, r02) | slice 28 and 18, top 28 and 19 (6732981, r02) |
| slice cells | about 72,000 (ceiling 144,000) | 78,444 after synthesis (6732981, r02) | 76,911 after synthesis of the changed RTL (6732981, r02) |
| top's own cells | planned 42,000 (ceiling 56,000) | 41,482 after synthesis (6732981, r02) | 39,648 after synthesis of the changed RTL (6732981, r02) |
| placed setup slack, slow corner | -37 ps or better | slice +16.1 ps (s05); top +24.2 ps on the uncorrected views (t20), -135.8 ps on the corrected views with ideal clocks (t32) | not placed again: a late change places only its new cells on the routed base |
| slice setup / hold, sign-off, SS TT FF | no violation | +12.3 / +8.5 ps (6732981, r02) | +12.3 / +8.5 ps (6732981, r02) |
| top setup / hold, sign-off | no violation | +3.3 ps (SS, func) / +4.9 ps (FF) (6732981, r02) | +1.3 ps (SS, func) / +1.7 ps (FF) (6732981, r02) |
| top setup / hold, the layout tool's routed or late change stage on sign-off's extraction | no violation | +7.40 / +6.38 ps (64cc6fe, t60) | +4.57 / +3.23 ps (358cce1, e03) |
| flat timing between registers across the levels, SS and FF, both modes | no violation | setup +7.6 ps (SS, func), hold +7.6 ps (FF); with the ports, hold -0.7 ps (FF, see Status) (6732981, r02) | setup +4.6 ps (SS, func), hold +3.2 ps (FF); with the ports, hold -4.8 ps (FF, see Status) (6732981, r02) |
| slice clock skew, clock pin slew at TT | slew 60 ps at most | 23.2 ps, 25.3 ps (6732981, r02) | 23.1 ps, 25.3 ps (6732981, r02) |
| top port skew, registers on port paths from their mean | 37 ps at most | 34.9 ps (6732981, r02) | 34.8 ps (6732981, r02) |
| router violations | none | slice 0, top 0 (6732981, r02) | slice 0, top 0 (6732981, r02) |
| top slew at every pin | 320 ps at most | no pin over at any corner (6732981, r02) | no pin over at any corner (6732981, r02) |
| global route overflow before detailed routing | none | slice 0 (s07); top 6,170 tracks, all within the router's reserve (t50; t60 routes it again, identically), **open** | changed nets routed incrementally with 0 overflow (e01, e03) |
| SLVT share of the final layouts | 35% of cells at most | slice 8.9%, top 25.2% (6732981, r02) | slice 9.1%, top 25.4% (6732981, r02) |
| DRC and LVS | no class of error beyond a stock block's | slice pass (DRC on 92 of 459 windows); top LVS pass, DRC pass (628 of 3,139 windows) (6732981, r02) | the same (6732981, r02) |
| static IR drop | slice 1.0%, top 1.5% | slice 0.70% (estimate on the SRAMs' stated 5 mW), top 1.39% (6732981, r02) | slice 0.70%, top 1.39% (6732981, r02) |
| power, sign-off's workload at TT | no target | slice 129.4 mW, top 679.5 mW (6732981, r02) | slice 129.4 mW, top 679.9 mW (6732981, r02) |
| scan shift through every chain of the final netlists | all chains shift | slice 8 of 8, top 40 of 40 (6732981, r02) | slice 8 of 8, top 40 of 40 (6732981, r02) |
| reset of the final netlists, four-state | no control output unknown | pass at both levels (6732981, r02) | pass at both levels (6732981, r02) |
| cells moved by a late change | 1% of the placed cells | (none) | slice 0 of 91,552, top 0 of 95,597 (6732981, r02) |

## Status

Closed: specification, reference model, RTL of both levels, testbench with
its figures, coverage and mutants, gate-level runs from random starts, the
protocol models, constraints by mode, synthesis, floorplans, scan,
placement, clock trees, routing, fill and GDS of both levels, the slice's
routed abstract used at the top, equivalence of the layout netlists, both
late changes as scripted stages, the hand-off views, the integration notes,
the floorplan, reset, scan and route checks, the slice's outline as a locked
goal, the whole sign-off of all four configurations at the release bars
from one `make signoff` on a clean checkout, and release 1.0.

Open: the one item in `signoff/pending`, the top's global route overflow
(6,170 tracks before detailed routing, all within the router's reserve;
detailed routing finishes with no violation). Three attempts at it and the
first iteration of a fourth (the activation store in two halves beside
their SRAMs, run t61: 717 tracks at the same band height, RTL kept as a
patch in `runs/`) did not clear it, and the top stays on the signed-off
base.

Notes on the figures:

- The top's routed stage ends with corrections made on sign-off's own
  extraction, which the layout tool's extraction does not match
  (`runs/t52_top_reference_view.rst`); the top's route check therefore
  reads the figures that the routed stage takes on sign-off's extractor
  (`5_2_reference.json`, see `tools/README.rst`). Late change 2 ends by
  swapping the cells of its last late paths to their SLVT twins on
  sign-off's extraction, which moves no cell or wire (run e03).
- Setup and hold of the top are thin in both revisions, on the activation
  store's input paths: +3.3 and +4.9 ps in the base, +1.3 and +1.7 ps with
  the late changes. Late change 2 had cost those paths slack before its
  swaps (-12.6 ps in run e02); why was not traced.
- Flat timing judges paths between registers. With the ports included it
  reads -0.7 ps of hold at FF on four inputs of the activation store in
  the base (`s_axis_act_tdata[21]` to `u_act_store.g_write[1].data[21]`)
  and -4.8 ps with the late changes, where sign-off reads +4.9 and +1.7 ps
  on the same ends: the port budgets count from the mean clock arrival of
  the session's registers, and the flat session counts the slices'
  registers too (`doc/integration.rst`).
- Of the mutants that survive sign-off's draw, five only change clock
  gating (top 11, 21 and 99, slice 8 and 92). The specification says when
  each clock gate must be open and when off (section Clock gating), and
  `make bench` checks every gate against it on the RTL and catches all
  five, each shown by applying the mutant by hand. Sign-off's own draw
  cannot count them, because its design check refuses a bench that reaches
  inside the design, so those checks stand behind a define that only
  `make bench` sets. Slice mutant 9 is caught by the slice's own bench
  (`tb/wse_slice_tb.sv`), which cuts a tile short with the next beat 0 in
  every slot; the top's ports never do that, and at the release bars an
  extra bench does not count, so it survives there. Slice mutant 98 cannot
  be shown: a flush resets the activation FIFO's pointers, so the beat
  pushed during it is always overwritten before any read.
- Both revisions read version 0x01 in the ID register, so software cannot
  tell them apart.
- The SRAM model is typical only, so paths that touch the SRAMs and their
  power are estimates; DRC runs on the windows that sign-off draws; the kit
  has no LVS deck, so LVS traces metal and vias to the cells' pins.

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
