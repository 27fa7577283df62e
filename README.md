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

*Routed top level with its four slices, 724 x 420 um, run t62 of `runs/`.*

## Revisions and sign-off

The repository holds two revisions, each with both levels:

| revision | slice | top | what it is |
|---|---|---|---|
| base | `wse_slice` | `wse` | the RTL frozen at commit 385c0f6 with one mend since (section RTL freeze), and the layouts that `make` builds from it |
| changed | `wse_slice_rne` | `wse_round_robin` | the base with late change 1 (the slice's FP32 row accumulation rounds to nearest, ties to even) and late change 2 (round-robin arbitration per slice at the top), built as stages on the routed base |

Release 1.0 is commit 6732981: `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of it gave SIGNOFF PASS on all four configurations (run r02,
`runs/r02_release.rst`). Three changes came after it:

- The activation store drops the rest of a load that an abort cuts, up to
  its `tlast` beat (commit 8c9a30c). In release 1.0 the beats taken after
  the abort were written as a new load, its `tlast` set `LOADED`, the next
  vector was never taken, and a start with `REUSE` low computed on the
  fragment. The bench's `jobs` run now ends with the cut-load cases, and
  fails on the store of release 1.0.
- The changed top is laid out on the changed slice's own abstract (LEF);
  release 1.0 gave it the base slice's.
- The documents give reset assertion through the synchronizer, the
  register and receive latencies and several smaller rules.

Both tops were therefore laid out again: the base top from synthesis
(run t62, `runs/t62_top_act_store_mend.rst`) and late change 2 on it
(run e04, `runs/e04_top_round_robin_own_abstract.rst`). The slices'
layouts are unchanged.

The head of `main` is signed off: `make signoff` on a clean checkout of
commit 98eee9f gave SIGNOFF PASS on all four configurations (run r03,
`runs/r03_signoff_head.rst`, with the default `--record`), and `make
checks` and `make checks-eco` passed. Later commits change only documents
and records. Its final DEF files and netlists equal those of runs s12,
t62 and e04 byte for byte.

| configuration | sign-off at commit 98eee9f (run r03) |
|---|---|
| `signoff/wse_slice.toml` | SIGNOFF PASS, 28 groups |
| `signoff/wse_slice_rne.toml` | SIGNOFF PASS, 29 groups |
| `signoff/wse.toml` | SIGNOFF PASS, 29 groups |
| `signoff/wse_round_robin.toml` | SIGNOFF PASS, 30 groups |

No release has been declared since 1.0: a release runs each configuration
at the release bars (`make signoff SIGNOFF_FLAGS=--release`), which compares
its figures with those that run r03 wrote to `runs/signoff.csv`, and that
run has not been made on these commits.

## Targets and measured results

Every figure names its commit and run. t62 and e04 are the layouts of the
tops at the head of `main`, and r03 is the sign-off of commit 98eee9f from
a clean checkout, whose layouts equal those of s12, t62 and e04. A figure
of a sign-off run is read from its `report.json`; the flat timing, scan,
reset and SLVT figures come from `make checks` (base) and `make
checks-eco` (changed revision) at the end of run r03.

| target | goal | base revision | changed revision |
|---|---|---|---|
| block throughput (`bench_cycles_per_tile`) | 9.0 cycles per tile at most | 9.000 (98eee9f, r03) | 9.000 (98eee9f, r03) |
| slice burst (`bench_slice_tile_cycles`) | 32 cycles at most | 32.000 (98eee9f, r03) | 32.000 (98eee9f, r03) |
| sign-off bench items | all pass | top 16 of 16, slice 15 of 15 (98eee9f, r03) | top 16 of 16, slice 15 of 15 (98eee9f, r03) |
| bench runs outside sign-off | all pass | 12 of 12 in Verilator with the clock gate checks (98eee9f, `make bench`, beside r03); 12 of 12 in the simulator with them (0cbe5d5, `make bench-sim`) | late change 2's tree: 12 of 12 in Verilator (98eee9f, `make eco-bench`, beside r03); late change 1's tree: the `jobs`, `numerics` and `ooo` runs in the simulator with the clock gate checks (0cbe5d5), 12 of 12 in Verilator (6732981, r02) |
| gate-level runs, three random starts and all ones | all pass | top 24 of 24, slice 24 of 24 (98eee9f, r03) | top 24 of 24, slice 24 of 24 (98eee9f, r03) |
| line and branch coverage | 90% | top 99.84% and 99.34%, slice 99.70% and 99.56% (98eee9f, r03) | top 99.84% and 99.35%, slice 99.70% and 99.57% (98eee9f, r03) |
| mutants caught, all / control | 26 of 30 and 14 of 20 | top 28 and 19, slice 29 and 18 (98eee9f, r03; the slice 28 at the release bars, where the slice's own bench does not count) | top 28 and 19, slice 28 and 18 (98eee9f, r03) |
| slice cells | about 72,000 (ceiling 144,000) | 78,444 after synthesis (98eee9f, r03) | 76,911 after synthesis of the changed RTL (98eee9f, r03) |
| top's own cells | planned 42,000 (ceiling 56,000) | 41,498 after synthesis (98eee9f, r03) | 39,635 after synthesis of the changed RTL (98eee9f, r03) |
| placed setup slack, slow corner | -37 ps or better | slice +16.1 ps (s05); top +24.2 ps on the uncorrected views (t20), -135.8 ps on the corrected views with ideal clocks (t32) | not placed again: a late change places only its new cells on the routed base |
| slice setup / hold, sign-off, SS TT FF | no violation | +12.3 / +8.5 ps (98eee9f, r03) | +12.3 / +8.5 ps (98eee9f, r03) |
| top setup / hold, sign-off | no violation | +9.6 ps (SS, func) / +6.4 ps (FF) (98eee9f, r03) | +2.8 ps (SS, func) / +4.6 ps (FF) (98eee9f, r03) |
| top setup / hold, the layout tool's routed or late change stage on sign-off's extraction | no violation | +9.03 / +6.26 ps (afdcedf, t62) | +3.08 / +4.57 ps (0cbe5d5, e04) |
| flat timing between registers across the levels, SS and FF, both modes | no violation | setup +8.5 ps (SS, func), hold +6.5 ps (FF); with the ports, hold +3.5 ps (FF) (98eee9f, r03) | setup +1.4 ps (SS, func), hold +4.6 ps (FF); with the ports, hold +3.7 ps (FF) (98eee9f, r03) |
| slice clock skew, clock pin slew at TT | slew 60 ps at most | 23.2 ps, 25.3 ps (98eee9f, r03) | 23.1 ps, 25.3 ps (98eee9f, r03) |
| top port skew, registers on port paths from their mean | 37 ps at most | 25.0 ps (98eee9f, r03) | 25.0 ps (98eee9f, r03) |
| router violations | none | slice 0, top 0 (98eee9f, r03) | slice 0, top 0 (98eee9f, r03) |
| top slew at every pin | 320 ps at most | no pin over at any corner (98eee9f, r03) | no pin over at any corner (98eee9f, r03) |
| global route overflow before detailed routing | none | slice 0 (s07); top 3,486 tracks, all within the router's reserve (afdcedf, t62; 6,170 in t43 to t60), **open** | changed nets routed incrementally, 0 overflow after the last round (0cbe5d5, e04) |
| SLVT share of the final layouts | 35% of cells at most | slice 8.9%, top 25.4% (98eee9f, r03) | slice 9.1%, top 25.6% (98eee9f, r03) |
| DRC and LVS | no class of error beyond a stock block's | DRC pass (top 628 of 3,139 windows, slice 92 of 459), LVS pass, both levels (98eee9f, r03) | DRC pass (same windows) and LVS pass, both levels (98eee9f, r03) |
| static IR drop | slice 1.0%, top 1.5% | slice 0.70%, top 1.32% (98eee9f, r03) | slice 0.70%, top 1.32% (98eee9f, r03) |
| power, sign-off's workload at TT | no target | slice 129.4 mW, top 681.2 mW (98eee9f, r03) | slice 129.4 mW, top 681.6 mW (98eee9f, r03) |
| scan shift through every chain of the final netlists | all chains shift | slice 8 of 8, top 40 of 40 (98eee9f, r03) | slice 8 of 8, top 40 of 40 (98eee9f, r03) |
| reset of the final netlists, four-state | no control output unknown | pass at both levels (98eee9f, r03) | pass at both levels (98eee9f, r03) |
| cells moved by a late change | 1% of the placed cells | (none) | slice 0 of 91,552, top 0 of 94,330 (98eee9f, r03) |

## Status

Closed: specification, reference model, RTL of both levels, testbench with
its figures, coverage and mutants, gate-level runs from random starts, the
protocol models, constraints by mode, synthesis, floorplans, scan,
placement, clock trees, routing, fill and GDS of both levels, the slice's
routed abstract used at the top, equivalence of the layout netlists, both
late changes as scripted stages, the hand-off views, the integration notes,
the floorplan, reset, scan and route checks, the slice's outline as a locked
goal, release 1.0, and the sign-off of the head of `main` from a clean
checkout (run r03).

Open:

- The one item in `signoff/pending`, the top's global route overflow
  (3,486 tracks before detailed routing in run t62, all within the
  router's reserve; detailed routing finishes with no violation). Three
  attempts at it and the first iteration of a fourth (the activation
  store in two halves beside their SRAMs, run t61: 717 tracks, RTL kept as
  `runs/t61_act_store_halves.patch`, which applies at commit d122045) did
  not clear it.

Notes on the figures:

- The top's routed stage ends with corrections made on sign-off's own
  extraction, which the layout tool's extraction does not match
  (`runs/t52_top_reference_view.rst`); the top's route check therefore
  reads the figures that the routed stage takes on sign-off's extractor
  (`5_2_reference.json`, see `tools/README.rst`). Late change 2 ends by
  swapping the cells of its last late paths to their SLVT twins and then
  repairing setup to a 2 ps margin, each on sign-off's extraction (run
  e04).
- The changed top's setup (+2.8 ps in the slack group) is thin, at
  `g_rx[3].u_rx.err_slot_owner`, whose paths run from the arbiters through
  the change's new pick 170 um east to stack 3's receive logic and back.
- Flat timing with the ports included now reads positive hold at FF in
  both revisions (+3.5 and +3.7 ps); on release 1.0's layouts it read -0.7
  and -4.8 ps, where sign-off read +4.9 and +1.7 ps
  (`doc/integration.rst`).
- Of the mutants that survive sign-off's draw, five only change clock
  gating (top 11, 21 and 100, slice 8 and 92; the top's 100 is release
  1.0's 99, numbered one later since the store gained a register). The
  specification says when each clock gate must be open and when off
  (section Clock gating), and `make bench` checks every gate against it on
  the RTL and catches all five, each shown by applying the mutant by hand
  on release 1.0's RTL. Sign-off's own draw cannot count them, because its
  design check refuses a bench that reaches inside the design, so those
  checks stand behind a define that only `make bench` sets. Slice mutant 9
  is caught by the slice's own bench (`tb/wse_slice_tb.sv`), which cuts a
  tile short with the next beat 0 in every slot; the top's ports never do
  that, and at the release bars an extra bench does not count, so it
  survives there. Slice mutant 98 cannot be shown: a flush resets the
  activation FIFO's pointers, so the beat pushed during it is always
  overwritten before any read.
- The sign-off command takes at most 12 bench runs, so the cut-load cases
  run at the end of the `jobs` run (`+test=abort_load` runs them alone).
- Both revisions read version 0x01 in the ID register, so software cannot
  tell them apart.
- The SRAM model is typical only, so paths that touch the SRAMs and their
  power are estimates; DRC runs on the windows that sign-off draws; the kit
  has no LVS deck, so LVS traces metal and vias to the cells' pins.

## RTL freeze

The RTL is frozen as of commit 385c0f6 (the assertions' hold-off until a
reset has been seen). After it, an RTL change needs a reason from a
report, a review or a failing test. One change has been made since: the
activation store's drop of a load that an abort cuts (commit 8c9a30c),
for the failing cases of the bench's `jobs` run. The outlines that join
the limits at freeze are unchanged:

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
`build/eco/NAME/final`. The top's stage first gives the slices the
changed slice's own abstract and routes again any top net within spacing
of the changed slice's metal (none in run e04).

| change | level | added | removed | resized | moved | flops added (leaf, chain) | equivalence | sign-off |
|---|---|---|---|---|---|---|---|---|
| 1, round to nearest even (`eco/slice_rne`) | `wse_slice` | 453 | 43 | 0 | 0 of 91,552 | 3 (`u_datapath.u_accum_clock_gate`; chains 2, 3) | proved (98eee9f, r03) | SIGNOFF PASS (29 groups, r03) |
| 2, round-robin per slice (`eco/top_round_robin`) | `wse` | 236 | 53 | 128 | 0 of 94,330 | 12 (ungated `clk` beside each arbiter; chain 35) | proved (98eee9f, r03) | SIGNOFF PASS (30 groups, r03) |

The figures come from each change's frozen check in sign-off (run r03):
681 nets rerouted by change 1 and 2,182 by change 2. Change 1's bench adds exact ties with even
and odd significands, a carry into the exponent, rounding up to and past
the largest finite value and the flush boundary to the numerics run, and
checks every row against the model's nearest-even setting; on the base
RTL 10 of the 12 runs fail. Change 2's bench has all four ports contend
for one slice in the `ooo` run and checks that each wins in turn, none
waiting behind more than three tiles of others, also after an abort;
`make eco-bench ECO=top_round_robin` passed 12 of 12 with 9.000 cycles
per tile and 32 per slice tile at commit 98eee9f, and the base RTL fails it.
The message model with a round-robin pointer per slice passes in
3,994,490 states, and its new known-bad rule (fixed priority) fails the
wait check (`doc/protocol_models.rst` in the changed tree).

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
