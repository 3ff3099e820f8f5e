# Velella-TEX

Velella-TEX is the texture unit of one GPU shader core. It samples
delta-compressed RGBA8 render targets directly: two bilinear samples per
request, through a metadata cache and a four-way sector cache, a residual
decoder and a bilinear filter, with results in request order. It is one flat
block on ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) with 12 SRAM macros.

![Routed layout of run R7c, standard cells coloured by unit: decoder red, filter green, sector tags blue, metadata cache orange, address generator purple, register file cyan, result queue magenta, L2 port lime, pending FIFO pink, core control yellow, macros lilac; the black bands are rows removed under the M8 power straps](runs/routed.png)

## State

The frozen design is signed off: its sign-off in run R7c (record
`runs/r7_timing_driven.rst`, commit 1fc4b4c) gave SIGNOFF PASS with 28
checks passed, and every own check passed. R7c is a `make signoff-frozen
SIGNOFF_ARGS=--record` that took run R7's build folder on from the
extraction after routing. R7's stages up to detailed route ran from a fresh
clone of commit a3ebf30, whose inputs to them equal 1fc4b4c's. One clean
`make signoff` of a single commit has not yet confirmed the result. Commits
after R7c move the guide and port register procedures of the repair after
routing into `flow/route_tools.tcl`. On R7's routed database the repair's
change step gives the same lines as in R7c, and the whole stage at four
threads gave the same figures (setup +4.3 ps and hold +3.0 ps by the stage's
own extraction, no slew miss, 0 router violations).

The kit-update ECO has not yet run on R7c's layout. Its figures below are
those of release 1.0's run R6, on R6's frozen layout, and its sign-off was
SIGNOFF OPEN. Commits after R7c change the ECO stage (trial T13), and no
full run has taken them through it.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. The block was **not signed
off** there. Run R6 (record `runs/r6_release.rst`) is the release run: a `make
signoff SIGNOFF_ARGS=--record` of commit 9a329e3 that rebuilt the frozen
design and the kit-update ECO to GDS and ran both sign-offs, all own checks
and the hand-off views of both levels in 2 h 50 min at six threads. Recording
sign-offs of the two layouts with the renewed pending list (commits d857224
and f6446ec) gave SIGNOFF OPEN for both levels, with 24 checks passed on the
frozen design and 25 passed on the ECO.

## Targets and results

The frozen design is the layout that the flow builds from the frozen RTL.
The ECO is that layout after the kit's late update (banned cells replaced,
M1 to M4 capacitance 12% higher), repaired on the new RC. Timing figures on
paths through the SRAMs rest on their typical-only views with a 10% derate
and are estimates, and so are power and IR drop.

The frozen design's figures come from run R7c and the ECO's from run R6,
on R6's frozen layout.

| Target | Limit | Frozen design, R7c | ECO of R6's layout, R6 | State |
|---|---|---|---|---|
| Die area | 34,530 to 34,600 um2 | 34,565 um2, 163.080 x 211.950 um | same outline, kept | Met |
| Setup at SS, placed, ideal clocks | WNS within about 45 ps | -24.5 ps, TNS -0.24 ns (R7) | n/a | Met |
| Setup at SS, sign-off | 0 ps | +3.4 ps | -88.2 ps, TNS -20.5 ns, 536 endpoints | Met frozen, open ECO |
| Hold, sign-off, both modes | 0 ps | +2.3 ps at FF | +3.5 ps at FF | Met |
| Output budgets | SDC | pass | pass | Met |
| Slew and capacitance | Liberty and SDC limits | 0 pins over, worst slew 284.6 ps at SS; capacitance passes | 28 pins at SS, 13 at TT and FF (worst 505 ps); capacitance passes | Met frozen, open ECO |
| Clock-pin slew at TT | at most 60 ps | 49.0 ps, 0 of 14,694 pins over | 63.7 ps, 6 pins over | Met frozen, open ECO |
| Port registers' clock arrival | within 45.45 ps of the mean | 0 of 675 `clk` port registers over, worst 39.7 ps at SS | 4 registers, worst 47.4 ps | Met frozen, open ECO |
| Static IR drop | 3% per rail | VDD 2.67%, VSS 2.39% | VDD 2.71%, VSS 2.65% | Met |
| DRC | no class beyond a stock block's | none in the 75 windows drawn | M9.L.1 (84) and V1.M1.EN.1 (183), R6's grid | Met frozen, open ECO |
| Routing, LVS | clean | 0 router violations, 0 opens; LVS passes | 0 router violations, 0 opens; LVS passes | Met |
| Equivalence, RTL, gate simulation, crossings, structure | pass | pass | pass | Met |
| Frozen design kept by the ECO | ports, pins, pin order, outline, placement | n/a | 0 changes outside 52 listed cells | Met |
| Banned cells in the netlist | none after the update | 164 (the frozen design predates the update) | 0 (164 replaced by 328 cells) | Met |
| Power at the workload (TT) | recorded | 92.8 mW | 100.5 mW | Recorded |
| Cells routed, cell area | about 50,000 planned | 90,758, 13,852 um2 (76,869 synthesized) | 93,317, 14,308 um2 | Over the estimate |
| SLVT share | at most 25% of cells | 10.3% | 21.0% | Met |
| Hit samples per cycle x decoder cycles per pass | at least 2 | 1.0002 x 2 = 2.0004 | same netlist function | Met |
| Hit latency | at most 15 cycles | 15 cycles (4 lanes) | same | Met |
| Bench, coverage, mutants | all runs; 90% lines and branches; 85% and 70% caught | 16 of 16; 100% and 100%; 30 of 30, 18 of 20 | same sources | Met |
| Own checks: targets, bumps, scan flush, reset, views | pass, each failing on its planted fault | all pass | banned cells, decompositions, kit update, views: all pass | Met |

The frozen design's hold margin of 2.3 ps at FF is thin for a block that
chip integration times flat, where hold inside a block can read a few
picoseconds worse than alone.

The project's clock report (`make clock-report`) gives the trees after their
repair, on placement estimates, in run R7 (the trees of R7c):

| Clock | Corner | Free registers, mean | Gated registers, mean | Spread of all | Clock-pin slew at TT |
|---|---|---|---|---|---|
| `clk` | SS | 423.8 ps | 441.2 ps | 97.8 ps | 169.8 ps |
| `clk` | FF | 258.3 ps | 270.8 ps | 69.9 ps | |
| `ctrl_clk` | SS | 455.5 ps | 454.2 ps | 16.8 ps | 31.6 ps |
| `ctrl_clk` | FF | 261.3 ps | 255.9 ps | 11.0 ps | |

The 169.8 ps of `clk` is one register, `tags_miss_rst_n`, that the tree
builder hung on a trunk net 100 um from its buffer. The same report counted
8 port registers over the band at SS. The repair after routing mends both
(trial T12), and the sign-off read 49.0 ps and 39.7 ps on the routed
layout. On the final database the report extracts in its own session
without the cuts' resistance, so only the sign-off's routed figures are
used.

## RTL freeze

The RTL is frozen at commit 6a78877, the RTL of runs R2 to R7. A later
change to `rtl/` needs a reason from a report, a review finding or a failing
test, named in its commit message and in `runs/`.

## Closed and open

Closed: the specification, interface and integration documents and the
design review table; the reference model and two Murphi models; the RTL of
every unit at full size with all 12 macros, frozen; the testbench with full
line and branch coverage, in CI; the flow from synthesis to GDS with scan,
the power grid, timing-driven placement, clock trees with gate copies at
their registers, routing on M2 to M7 with every third M7 track kept free, a
Vt swap on extracted parasitics after routing and a repair with rerouting
after it; the frozen design's sign-off, SIGNOFF PASS in run R7c; the
kit-update ECO from the frozen database to GDS with no banned cell; the
hand-off views of both levels, each checked against the database and flat
timing; the project's own checks, each seen to fail on a planted fault.

Open:

- One clean `make signoff` of one commit has not yet given the frozen
  design's SIGNOFF PASS. R7c resumed R7's build folder from the extraction
  after routing (record R7).
- The ECO has not run on R7c's layout, and the ECO stage changed after R7c
  (trial T13: estimates for the nets that repair makes, M4 to M6 guides for
  long new nets, a split of clock leaves over 54 ps at TT), with no full run
  yet. On R6's layout the ECO read, in `signoff/pending`: setup -88.2 ps,
  slew on 28 pins at SS after its whole reroute, clock-pin slew 63.7 ps at
  TT on 6 pins, 4 port registers at 47.4 ps, and R6's grid's two DRC rules.
  Its `[frozen]` exceptions were read from R6's placed ECO and match
  nothing on R7c's, where the ECO stage alone moved no frozen cell and read
  +0.5 ps of setup on its estimates (record R7). Each ECO costs a full
  detailed route (62 minutes at six threads).
- The frozen design meets setup by 3.4 ps and hold by 2.3 ps at sign-off.
  Hold inside a block can read a few picoseconds worse in flat timing at the
  chip level.
- The tree builder hangs a register on a trunk net and leaves port
  registers outside their band; the repair after routing mends both (trial
  T12), and the tree stage itself does not yet.
- Two control mutants in the decoder's power-saving enables survive. Each
  changes only loads that are overwritten before any output uses them, the
  sign-off's proof of that times out, and a bench may not reach inside the
  design to check a gate enable, so no test kills them.
- The block is about 77,000 cells against the estimate of 50,000 at 4 decode
  lanes (record S01). Hit latency at 4 lanes is exactly the 15-cycle limit.
- The synthesis report (`flow/count_cells.py`) still counts the cells that
  the kit update bans; it changes nothing in the netlist.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `velella_tex` |
| `macros/` | Behavioural models of the four SRAM macros, for simulation |
| `tb/` | Self-checking top-level testbench, twelve runs |
| `checks/` | Four-state reset and scan flush simulations |
| `model/` | Python reference model, case generator and two Murphi models |
| `tests/` | Model tests and generated cases |
| `sdc/` | Constraints by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the target checks and the kit update |
| `eco/` | Kit-update ECO: decomposition table, its check and the ECO stages |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Run table, run records, layout picture and report excerpts |

## Tools

The project needs the installed `signoff` command, which is its sign-off;
only `SIGNOFF PASS` counts as signed off. It also needs Yosys with
`read_slang`, OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with
pytest, and the ASAP7 kit as installed with OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`). `make
model` needs rumur from Debian's packages.

## Use

The test command is

    signoff run signoff/velella_tex.toml --only lock,design,bench,coverage,mutants

which `make signoff-function` runs. `make place` runs the flow from synthesis
to detailed placement into `build/velella_tex`, and `make gds` continues
through clock trees, routing, the Vt swap and the repair after routing, and
fill to the GDS. `make views` builds the hand-off views of the frozen design
and `make views-eco` those of the ECO. `make eco` runs the kit-update ECO on
the frozen database and `make signoff-eco` its sign-off and checks. `make signoff-frozen`
runs the frozen design's side alone. `make
signoff` builds whatever is missing and then runs, side by side, the frozen
design's sign-off, own checks and views, and the ECO with its sign-off,
checks and views; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make
picture` draws the final layout with cells coloured by unit, and `make
clock-report` reports the clock trees.
`make ci-flow` runs the flow through global placement and scan stitching with
the target checks, and `make signoff-early` holds the placed database to the
constraints and taps. `bash .ci/run` runs what CI runs.
