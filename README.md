# Velella-TEX

Velella-TEX is the texture unit of one GPU shader core. It samples
delta-compressed RGBA8 render targets directly: two bilinear samples per
request, through a metadata cache and a four-way sector cache, a residual
decoder and a bilinear filter, with results in request order. It is one flat
block on ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) with 12 SRAM macros.

![Routed layout of run R8, standard cells coloured by unit: decoder red, filter green, sector tags blue, metadata cache orange, address generator purple, register file cyan, result queue magenta, L2 port lime, pending FIFO pink, core control yellow, macros lilac; the black bands are rows removed under the M8 power straps](runs/routed.png)

## State

The frozen design is signed off. Run R8 (record
`runs/r8_clean_signoff.rst`), a `make signoff SIGNOFF_ARGS=--record` in a
fresh clone of commit e9ba3ae at eight threads, built it from synthesis to
GDS and gave SIGNOFF PASS with 28 checks passed. Every own check, the
hand-off views and their self-test passed. The run was restarted once, in
the same clone, after the out-of-memory killer stopped its detailed route.

The kit-update ECO of R8's layout gave SIGNOFF OPEN with 28 checks passed.
Its one miss is setup at SS, by 0.3 ps on two endpoints, listed in
`signoff/pending`.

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

Every figure below comes from run R8, on commit e9ba3ae, unless it names
another run.

| Target | Limit | Frozen design, R8 | ECO, R8 | State |
|---|---|---|---|---|
| Die area | 34,530 to 34,600 um2 | 34,565 um2, 163.080 x 211.950 um | same outline, kept | Met |
| Setup at SS, placed, ideal clocks | WNS within about 45 ps | -24.5 ps, TNS -0.24 ns | n/a | Met |
| Setup at SS, sign-off | 0 ps | +4.0 ps | -0.3 ps, 2 endpoints, TNS -0.3 ps | Met frozen, open ECO |
| Hold, sign-off, both modes | 0 ps | +5.3 ps at FF | +5.8 ps at FF | Met |
| Output budgets | SDC | pass | pass | Met |
| Slew and capacitance | Liberty and SDC limits | 0 pins over, worst slew 277.8 ps at SS; capacitance passes | 0 pins over, worst 280.4 ps at SS; capacitance passes | Met |
| Clock-pin slew at TT | at most 60 ps | 49.0 ps, 0 of 14,694 pins over | 50.9 ps, 0 pins over | Met |
| Port registers' clock arrival | within 45.45 ps of the mean | 0 of 675 `clk` port registers over, worst 38.7 ps at SS | 0 over, worst 39.5 ps | Met |
| Static IR drop | 3% per rail | VDD 2.67%, VSS 2.39% | VDD 2.67%, VSS 2.43% | Met |
| DRC | no class beyond a stock block's | none in the 75 windows drawn | none in the 75 windows drawn | Met |
| Routing, LVS | clean | 0 router violations, 0 opens; LVS passes | 0 router violations, 0 opens; LVS passes | Met |
| Equivalence, RTL, gate simulation, crossings, structure | pass | pass | pass | Met |
| Frozen design kept by the ECO | ports, pins, pin order, outline, placement | n/a | 0 changes, no cell excepted | Met |
| Banned cells in the netlist | none after the update | 164 (the frozen design predates the update) | 0 (164 replaced) | Met |
| Power at the workload (TT) | recorded | 92.8 mW | 93.4 mW | Recorded |
| Cells routed, cell area | about 50,000 planned | 90,752, 13,851 um2 (76,869 synthesized) | 90,938, 13,857 um2 | Over the estimate |
| SLVT share | at most 25% of cells | 10.3% | 10.8% | Met |
| Hit samples per cycle x decoder cycles per pass | at least 2 | 1.0002 x 2 = 2.0004 | same netlist function | Met |
| Hit latency | at most 15 cycles | 15 cycles (4 lanes) | same | Met |
| Bench, coverage, mutants | all runs; 90% lines and branches; 85% and 70% caught | 16 of 16; 100% and 100%; 30 of 30, 18 of 20 | same sources | Met |
| Own checks: targets, bumps, scan flush, reset, views | pass, each failing on its planted fault | all pass | banned cells, decompositions, kit update, views: all pass | Met |

The frozen design's hold margin of 5.3 ps at FF is thin for a block that
chip integration times flat, where hold inside a block can read a few
picoseconds worse than alone. R7c's layout, whose stages up to global
route were the same, had 2.3 ps.

The project's clock report (`make clock-report`) gives the trees after their
repair, on placement estimates, in run R8 (the same figures as R7's):

| Clock | Corner | Free registers, mean | Gated registers, mean | Spread of all | Clock-pin slew at TT |
|---|---|---|---|---|---|
| `clk` | SS | 423.8 ps | 441.2 ps | 97.8 ps | 169.8 ps |
| `clk` | FF | 258.3 ps | 270.8 ps | 69.9 ps | |
| `ctrl_clk` | SS | 455.5 ps | 454.2 ps | 16.8 ps | 31.6 ps |
| `ctrl_clk` | FF | 261.3 ps | 255.9 ps | 11.0 ps | |

The 169.8 ps of `clk` is one register, `tags_miss_rst_n`, that the tree
builder hung on a trunk net 100 um from its buffer. The same report counted
8 port registers over the band at SS. The repair after routing mends both
(trial T12), and the sign-off read 49.0 ps and 38.7 ps on the routed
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
after it; the frozen design's sign-off, SIGNOFF PASS in the clean run R8; the
kit-update ECO from the frozen database to GDS with no banned cell; the
hand-off views of both levels, each checked against the database and flat
timing; the project's own checks, each seen to fail on a planted fault.

Open:

- The ECO misses setup at SS by 0.3 ps on two endpoints, the result
  queue's gate `g_entry[5]` and its copy, behind the input `sh_rsp_ready`
  (record R8). Every cell on the path is already SLVT, so the Vt swap after
  the ECO's reroute cannot mend it, and the ECO has no sizing repair after
  that reroute.
- The frozen design meets setup by 4.0 ps and hold by 5.3 ps at sign-off.
  Hold inside a block can read a few picoseconds worse in flat timing at the
  chip level.
- The tree builder hangs a register on a trunk net and leaves port
  registers outside their band; the repair after routing mends both (trial
  T12), and the tree stage itself does not yet.
- `FROZEN_AS_BUILT=1`, which `make signoff` now passes to its ECO side, was
  added after R8 and has been tried only with `make -n`.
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
and `make views-eco` those of the ECO. `make handoff RUN=R8` copies the
ECO's LEF abstract, its two timing models and its two mode constraints from
a built and checked `views-eco` into `handoff/velella_tex_eco/` for commit,
with a note of the run and of the commit (`git rev-parse HEAD` in the
checkout that holds the views; `ECO_DIR=` may name another clone's
`build/velella_tex_eco`). It builds nothing, and it stops when `RUN` is not
given or a view is missing, failed its check or is newer than it. `make
view-list` writes every view of both levels with its size and SHA-256 to
`build/view_list.rst`, and fails when one is missing. `make eco` runs the
kit-update ECO on the frozen database and `make signoff-eco` its sign-off and checks. With
`FROZEN_AS_BUILT=1` they take the frozen final database as it stands and
rebuild no frozen stage. `make signoff-frozen`
runs the frozen design's side alone. `make
signoff` builds whatever is missing and then runs, side by side, the frozen
design's sign-off, own checks and views, and the ECO with its sign-off,
checks and views; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make
picture` draws the final layout with cells coloured by unit, and `make
clock-report` reports the clock trees.
`make ci-flow` runs the flow through global placement and scan stitching with
the target checks, and `make signoff-early` holds the placed database to the
constraints and taps. `bash .ci/run` runs what CI runs.
