# Velella-TEX

Velella-TEX is the texture unit of one GPU shader core. It samples
delta-compressed RGBA8 render targets directly: two bilinear samples per
request, through a metadata cache and a four-way sector cache, a residual
decoder and a bilinear filter, with results in request order. It is one flat
block on ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) with 12 SRAM macros.

![Routed layout of run R6, standard cells coloured by unit: decoder red, filter green, sector tags blue, metadata cache orange, address generator purple, register file cyan, result queue magenta, L2 port lime, pending FIFO pink, macros lilac; the black bands are rows removed under the M8 power straps](runs/routed.png)

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. The block is **not signed
off**. Run R6 (record `runs/r6_release.rst`) is the release run: a `make
signoff SIGNOFF_ARGS=--record` of commit 9a329e3 that rebuilt the frozen
design and the kit-update ECO to GDS and ran both sign-offs, all own checks
and the hand-off views of both levels in 2 h 50 min at six threads. Its
stages up to the Vt swap after routing came from a fresh clone of commit
d602e2d, whose flow inputs equal the release's, and its content stamps reran
only what differs. Both of its sign-offs ended SIGNOFF FAIL only on the
pending list, which still held the previous run's rows; every own check
passed. Recording sign-offs of the same two layouts with the renewed list
(commits d857224 and f6446ec) gave SIGNOFF OPEN for both levels, with 24
checks passed on the frozen design and 25 passed on the ECO, and wrote
`runs/signoff.csv`. The misses are listed below and in `signoff/pending`.

Commits after the release add three changes that no full run has yet
taken through the flow: a fix of the power grid's two DRC rules (trial T11,
sign-off DRC clean on R6's layout with the new grid), timing-driven global
placement (trial T10) and a setting for the moves of the setup repair after
routing (trial T09, same result as the release).

## Targets and results

The frozen design is the layout that the flow builds from the frozen RTL.
The ECO is that layout after the kit's late update (banned cells replaced,
M1 to M4 capacitance 12% higher), repaired on the new RC. Timing figures on
paths through the SRAMs rest on their typical-only views with a 10% derate
and are estimates, and so are power and IR drop.

| Target | Limit | Frozen design, R6 | ECO, R6 | State |
|---|---|---|---|---|
| Die area | 34,530 to 34,600 um2 | 34,565 um2, 163.080 x 211.950 um | same outline, kept | Met |
| Setup at SS, placed, ideal clocks | WNS within about 45 ps | -49.9 ps, TNS -17.2 ns | n/a | Open |
| Setup at SS, sign-off | 0 ps | -99.1 ps, TNS -21.1 ns, 488 endpoints | -88.2 ps, TNS -20.5 ns, 536 endpoints | Open |
| Hold, sign-off, both modes | 0 ps | +5.9 ps at FF | +3.5 ps at FF | Met |
| Output budgets | SDC | pass | pass | Met |
| Slew and capacitance | Liberty and SDC limits | 5 pins over slew at every corner (worst 480 ps at SS); capacitance passes | 28 pins at SS, 13 at TT and FF (worst 505 ps); capacitance passes | Open |
| Clock-pin slew at TT | at most 60 ps | 59.8 ps, 0 of 14,694 pins over | 63.7 ps, 6 pins over | Met frozen, open ECO |
| Port registers' clock arrival | within 45.45 ps of the mean | 3 of 676 `clk` port registers at SS, worst 46.6 ps | 4 registers, worst 47.4 ps | Open |
| Static IR drop | 3% per rail | VDD 2.70%, VSS 2.63% | VDD 2.71%, VSS 2.65% | Met |
| DRC | no class beyond a stock block's | M9.L.1 (84) and V1.M1.EN.1 (166) in the 75 windows drawn | M9.L.1 (84) and V1.M1.EN.1 (183) | Open |
| Routing, LVS | clean | 0 router violations, 0 opens; LVS passes | 0 router violations, 0 opens; LVS passes | Met |
| Equivalence, RTL, gate simulation, crossings, structure | pass | pass | pass | Met |
| Frozen design kept by the ECO | ports, pins, pin order, outline, placement | n/a | 0 changes outside 52 listed cells | Met |
| Banned cells in the netlist | none after the update | 164 (the frozen design predates the update) | 0 (164 replaced by 328 cells) | Met |
| Power at the workload (TT) | recorded | 99.6 mW | 100.5 mW | Recorded |
| Cells routed, cell area | about 50,000 planned | 93,014, 14,290 um2 (76,869 synthesized) | 93,317, 14,308 um2 | Over the estimate |
| SLVT share | at most 25% of cells | 20.4% | 21.0% | Met |
| Hit samples per cycle x decoder cycles per pass | at least 2 | 1.0002 x 2 = 2.0004 | same netlist function | Met |
| Hit latency | at most 15 cycles | 15 cycles (4 lanes) | same | Met |
| Bench, coverage, mutants | all runs; 90% lines and branches; 85% and 70% caught | 16 of 16; 100% and 100%; 30 of 30, 18 of 20 | same sources | Met |
| Own checks: targets, bumps, scan flush, reset, views | pass, each failing on its planted fault | all pass | banned cells, decompositions, kit update, views: all pass | Met |

The project's clock report (`make clock-report`) gives the trees after their
repair, on placement estimates, in run R6:

| Clock | Corner | Free registers, mean | Gated registers, mean | Spread of all | Clock-pin slew at TT |
|---|---|---|---|---|---|
| `clk` | SS | 424.1 ps | 434.5 ps | 82.0 ps | 38.2 ps |
| `clk` | FF | 257.0 ps | 267.9 ps | 52.0 ps | |
| `ctrl_clk` | SS | 435.6 ps | 434.5 ps | 20.2 ps | 27.2 ps |
| `ctrl_clk` | FF | 249.1 ps | 244.5 ps | 11.9 ps | |

On the final database the report extracts in its own session without the
cuts' resistance, so only the sign-off's routed figures are used.

## RTL freeze

The RTL is frozen at commit 6a78877, the RTL of runs R2 to R6. A later
change to `rtl/` needs a reason from a report, a review finding or a failing
test, named in its commit message and in `runs/`.

## Closed and open

Closed: the specification, interface and integration documents and the
design review table; the reference model and two Murphi models; the RTL of
every unit at full size with all 12 macros, frozen; the testbench with full
line and branch coverage, in CI; the flow from synthesis to GDS with scan,
the power grid, clock trees with gate copies at their registers, routing on
M2 to M7 with every third M7 track kept free, a Vt swap on extracted
parasitics after routing and a repair with rerouting after it, rebuilt from
a clean checkout by `make signoff`; hold, output budgets and static IR drop at
sign-off, and the frozen design's clock-pin slew; the kit-update ECO from the frozen database to
GDS with no banned cell; the hand-off views of both levels, each checked
against the database and flat timing; the project's own checks, each seen
to fail on a planted fault.

Open, each with its figure in `signoff/pending`:

- Setup at SS, -99.1 ps at sign-off (TNS -21.1 ns) on the frozen design,
  and -49.9 ps at placement against an aim of about 45. The worst paths end
  in the metadata cache. Its 34 line address registers in the address
  generator stand 120 to 160 um south of the line compare that they feed,
  and gated launches reach their registers 44 to 104 ps after the free
  capture registers. Buffering in the repair after routing gained nothing
  that routing would keep (trial T09). Timing-driven global placement moved
  those registers to the compare and read -24.5 ps at placement (trial T10);
  it is in the flow after the release and has not yet been through a full
  run. Grid C's 3.9% fewer rows cost about 14 ps against R5b's -85.2 ps.
- Slew on 5 pins, 480 ps at SS, on the net of one XOR2x2, nearly equal at
  every corner. The repair after routing took R5b's 119 misses to none, and
  the cause of these five is not yet found.
- Three `clk` port registers of the L2 port arrive 46.6 ps from the mean
  against 45.45. The repair after routing rerouted the root and one trunk
  net of `clk`, which had detoured, and their latency moved.
- DRC: grid C breaks two rules that a stock block does not, M9's minimum
  feature length (84 markers) and V1's enclosure by M1 (166), in the 75
  windows that the deck drew (trial T11).
- The kit-update ECO (run R6 on R6's frozen layout) replaced all 164 banned
  cells and is signed off on the updated kit at the frozen design's level,
  except: setup -88.2 ps (its repair on the new RC gained 11 ps on the
  frozen design's paths), slew on 28 pins at SS after its whole reroute,
  clock-pin slew 63.7 ps at TT on 6 pins (the frozen design's 59.8 ps with
  12% more capacitance on M1 to M4), 4 port registers at 47.4 ps, and the
  frozen grid's two DRC rules. Each ECO costs a full detailed route (62
  minutes at six threads), since every signal wire is routed again from its
  guides.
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
the frozen database and `make signoff-eco` its sign-off and checks. `make
signoff` builds whatever is missing and then runs, side by side, the frozen
design's sign-off, own checks and views, and the ECO with its sign-off,
checks and views; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make
picture` draws the final layout with cells coloured by unit, and `make
clock-report` reports the clock trees.
`make ci-flow` runs the flow through global placement and scan stitching with
the target checks, and `make signoff-early` holds the placed database to the
constraints and taps. `bash .ci/run` runs what CI runs.
