# Velella-TEX

Velella-TEX is the texture unit of one GPU shader core. It samples
delta-compressed RGBA8 render targets directly: two bilinear samples per
request, through a metadata cache and a four-way sector cache, a residual
decoder and a bilinear filter, with results in request order. It is one flat
block on ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) with 12 SRAM macros.

![Routed layout of run R11, standard cells coloured by unit: decoder red, filter green, sector tags blue, metadata cache orange, address generator purple, register file cyan, result queue magenta, L2 port lime, pending FIFO pink, core control yellow, macros lilac; the black bands are rows removed under the M8 power straps](runs/routed.png)

## State

**Release 1.1 is commit 63d0b6b, tagged `v1.1`. Both levels are signed
off.** Run R11 (record `runs/r11_release.rst`) is the release run: a
`make signoff` in a fresh clone of 63d0b6b at eight threads, alone on the
machine, that built the frozen design and the kit-update ECO to GDS with
their own checks and views, then the recording sign-offs of both levels
and `signoff run signoff/NAME.toml --release` of each on that build. The
commits after 63d0b6b add R11's record, excerpts, picture and hand-off
views and renew `runs/signoff.csv` with R11's recorded figures; they
change no file that the flow reads, and the hand-off abstract that the
ECO's sign-off compares is the same file.

- Frozen design `velella_tex`: SIGNOFF PASS, 28 checks passed in the
  recording sign-off and 29 in the release sign-off.
- Kit-update ECO `velella_tex_eco`: SIGNOFF PASS, 30 checks passed in the
  recording sign-off and 31 in the release sign-off, with
  `[frozen]` unchanged and no cell excepted, and the committed abstract
  equal to the rebuilt one.
- Every own check, the views and their self-tests passed. `signoff/pending`
  holds no row.

The first `make` call gave both sign-offs `--record --release`, which the
command refuses together, so the two halves of `make signoff` ran again
with `--record` on the same build and rebuilt nothing (record, section 1).
The detailed placer's mirroring does not repeat from run to run, so a
rebuild of this commit gives timing figures of its own, close to these;
the ECO's hand-off timing models and constraints are therefore committed
from R11 but not compared by `[[rebuilt]]` (integration notes, section
7.6).

## Release 1.0

Release 1.0 is commit ff506ab, which completed its records (the tag
`v1.0` is not in this checkout). The block was **not signed off** there. Run R6 (record `runs/r6_release.rst`) is the release run: a `make
signoff SIGNOFF_ARGS=--record` of commit 9a329e3 that rebuilt the frozen
design and the kit-update ECO to GDS and ran both sign-offs, all own checks
and the hand-off views of both levels in 2 h 50 min at six threads. Recording
sign-offs of the two layouts with the renewed pending list (commits d857224
and f6446ec) gave SIGNOFF OPEN for both levels, with 24 checks passed on the
frozen design and 25 passed on the ECO.

## Targets and results

The frozen design is the layout that the flow builds from the frozen RTL.
The ECO is that layout after the kit's late update (banned cells replaced,
M1 to M4 capacitance 12% higher), repaired on the new RC and again after its
reroute. Timing figures on paths through the SRAMs rest on their
typical-only views with a 10% derate and are estimates, and so are power
and IR drop.

Every figure below comes from run R11, the release run on commit 63d0b6b
(record `runs/r11_release.rst`), unless it names another run. Its stages up
to the clock tree wrote the same databases as R9's, so its placement
figures are R9's too.

| Target | Limit | Frozen design, R11 | ECO, R11 | State |
|---|---|---|---|---|
| Die area | 34,530 to 34,600 um2 | 34,565 um2, 163.080 x 211.950 um | same outline, kept | Met |
| Setup at SS, placed, ideal clocks | WNS within about 45 ps | -3.0 ps, TNS -0.09 ns | n/a | Met |
| Setup at SS, sign-off | 0 ps | +10.0 ps, TNS 0 | +10.6 ps, TNS 0 | Met |
| Hold, sign-off, both modes | 0 ps | +5.9 ps at FF | +7.4 ps at FF | Met |
| Output budgets | SDC | pass | pass | Met |
| Slew and capacitance | Liberty and SDC limits | 0 pins over, worst slew 266.3 ps at SS; capacitance passes | 0 pins over, worst slew 261.5 ps at SS; capacitance passes | Met |
| Clock-pin slew at TT | at most 60 ps | 42.7 ps, 0 of 14,694 pins over | 41.4 ps, 0 pins over | Met |
| Port registers' clock arrival | within 45.45 ps of the mean | 0 of 676 `clk` port registers over, worst 37.1 ps at SS | 0 over, worst 35.1 ps at SS | Met |
| Static IR drop | 3% per rail | VDD 2.67%, VSS 2.37% | VDD 2.68%, VSS 2.40% | Met |
| DRC | no class beyond a stock block's | none in the 75 windows drawn | none in the 75 windows drawn | Met |
| Routing, LVS | clean | 0 router violations, 0 opens; LVS passes | 0 router violations, 0 opens; LVS passes | Met |
| Equivalence, RTL, gate simulation, crossings, structure | pass | pass | pass | Met |
| Frozen design kept by the ECO | ports, pins, pin order, outline, placement | n/a | 0 changes, no cell excepted | Met |
| Committed hand-off abstract rebuilt equal | equal | n/a | equal (`[[rebuilt]]`, 1 of 1); the timing models and constraints are not compared, since the placer's mirroring does not repeat | Met |
| Banned cells in the netlist | none after the update | 164 (the frozen design predates the update) | 0 (164 replaced) | Met |
| Power at the workload (TT) | recorded | 92.8 mW | 93.4 mW | Recorded |
| Cells routed, cell area | about 50,000 planned | 90,616, 13,837 um2 (76,842 synthesized) | 90,832, 13,847 um2 | Over the estimate |
| SLVT share | at most 25% of cells | 10.3% | 10.6% | Met |
| Hit samples per cycle x decoder cycles per pass | at least 2 | 1.0002 x 2 = 2.0004 | same netlist function | Met |
| Hit latency | at most 15 cycles | 15 cycles (4 lanes) | same | Met |
| Bench, coverage, mutants | all runs; 90% lines and branches; 85% and 70% caught | 16 of 16; 100% and 100%; 30 of 30, 18 of 20 | same | Met |
| Own checks: targets, bumps, scan flush, reset, views | pass, each failing on its planted fault | all pass | banned cells, decompositions, kit update, views: all pass | Met |

The worst setup path of both levels in R8, from the input `sh_rsp_ready`
to the enables of the result queue's clock gates, reads +23.5 ps in the
frozen design of R11 and +18.2 ps in its ECO, since hold repair no longer
puts its delay on that input's stem (record T15). The integration notes
list each input that reaches a gate enable with its slack.

The project's clock report (`make clock-report`) gives the trees as built,
on placement estimates, in runs R9c and R11 (the same report):

| Clock | Corner | Free registers, mean | Gated registers, mean | Spread of all | Clock-pin slew at TT |
|---|---|---|---|---|---|
| `clk` | SS | 440.5 ps | 461.9 ps | 116.7 ps | 162.9 ps |
| `clk` | FF | 265.4 ps | 283.1 ps | 66.9 ps | |
| `ctrl_clk` | SS | 455.6 ps | 454.3 ps | 18.4 ps | 31.7 ps |
| `ctrl_clk` | FF | 261.3 ps | 256.0 ps | 11.1 ps | |

The 162.9 ps of `clk` is one register, `tags_miss_rst_n`, that the tree
builder hung on a trunk net. The same report counted 79 port registers
over the band at SS, up to 74.1 ps early (8 in R8). The repair after
routing mends both: it gives that register a buffer of its own and, in
R11, delays 79 port registers with 159 buffers (80 with 158 in R9c), and
the sign-off read 42.7 ps and 37.1 ps on the routed layout.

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
after it; synthesis that gives the same netlist on every run; hold repair
kept off the clock-gate enables of inputs; the frozen design's sign-off,
SIGNOFF PASS in runs R8, R9b, R9c and the release run R11; the kit-update
ECO from the frozen database to GDS with no banned cell, its repair after
its reroute, and its sign-off, SIGNOFF PASS in R9c and R11 with no frozen
cell moved; release 1.1 (tag `v1.1`, commit 63d0b6b) with both levels
signed off in one clean run and `signoff run --release` passing for both;
the hand-off views of both levels, each checked against the database and
flat timing, and the ECO's committed in `handoff/` from R11; the project's
own checks, each seen to fail on a planted fault.

Open:

- The detailed placer's mirroring at the end of the tree's repair does not
  repeat from run to run at a fixed thread count (runs R9a, R10 and R11
  gave three results), so a rebuild of one commit gives timing figures of
  its own, close to each other but not equal. Its cause inside the placer
  was not looked for. The ECO's timing models and constraints are
  therefore not compared by `[[rebuilt]]` (integration notes, section
  7.6).
- `signoff run` refuses `--record` and `--release` together, so a release
  is a recording `make signoff` and then `signoff run --release` for each
  level, as R11 ran.
- The tree builder hangs `tags_miss_rst_n` on a trunk net and left 79 port
  registers outside their band in R9 and R11 (8 in R8). The repair after
  routing mends both, with 159 clock buffers in R11, and the tree stage
  itself does not yet.
- With both corners in one session, the flow reads port paths up to 1.2 ps
  better than the sign-off, and about 400 register paths through XNOR2x2
  up to 5.8 ps better on hold at FF, whose FF library has arcs that the SS
  one lacks (record T14). The repair margins cover the first, and every
  path of the second had over 40 ps of slack in R8.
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
| `handoff/` | The ECO's committed hand-off views, with the note of the run that wrote them |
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
and `make views-eco` those of the ECO. `make handoff RUN=R11` copies the
ECO's LEF abstract, its two timing models and its two mode constraints from
a built and checked `views-eco` into `handoff/velella_tex_eco/` for commit,
with a note of the run and of the commit (`git rev-parse HEAD` in the
checkout that holds the views; `ECO_DIR=` may name another clone's
`build/velella_tex_eco`). It builds nothing, and it stops when `RUN` is not
given or a view is missing, failed its check or is newer than it. `make
view-list` writes every view of both levels with its size and SHA-256 to
`build/view_list.rst`, and fails when one is missing. The GDS and the SPEF
are written without time stamps, so a view's digest repeats when its
database does. `make eco` runs the
kit-update ECO on the frozen database and `make signoff-eco` its sign-off and checks. With
`FROZEN_AS_BUILT=1` they take the frozen final database as it stands and
rebuild no frozen stage. `make signoff-frozen`
runs the frozen design's side alone. `make
signoff` builds whatever is missing and then runs, side by side, the frozen
design's sign-off, own checks and views, and the ECO with its sign-off,
checks and views; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. A
release is that recording `make signoff` in a clean clone, then `signoff
run signoff/velella_tex.toml --release --out build/signoff/release` and the
same for `signoff/velella_tex_eco.toml` with an `--out` of its own; the
command refuses `--record` and `--release` together. `make
picture` draws the final layout with cells coloured by unit, and `make
clock-report` reports the clock trees.
`make ci-flow` runs the flow through global placement and scan stitching with
the target checks, and `make signoff-early` holds the placed database to the
constraints and taps. `bash .ci/run` runs what CI runs.

Derivative B is built by the same targets with `VARIANT=b`, as in `make
VARIANT=b place`. It reads `design_b.json`, builds in `build/velella_tex_b`
on the updated kit's copies in `build/kit_eco`, and takes its own settings
from `flow/settings_b.tcl`, which removes the synthesis buffers before the
floorplan and sizes the outline from the netlist until B's RTL freeze.
`check-targets`, `bumps`, `check-bumps` and `signoff-early` then use B's
configuration `signoff/velella_tex_b.toml`, and `make VARIANT=b
check-banned-b` holds every netlist of B to the kit update's ban.
