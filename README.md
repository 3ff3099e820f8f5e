# Velella-TEX

Velella-TEX is the texture unit of one GPU shader core. It samples
delta-compressed RGBA8 render targets directly: two bilinear samples per
request, through a metadata cache and a four-way sector cache, a residual
decoder and a bilinear filter, with results in request order. It is one flat
block on ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) with 12 SRAM macros.

![Routed layout of run R5b, standard cells coloured by unit: decoder red, filter green, sector tags blue, metadata cache orange, address generator purple, register file cyan, result queue magenta, L2 port lime, pending FIFO pink, macros lilac](runs/routed.png)

## Targets and results

The figures below come from the run named in each row. The block is **not
signed off**. Run R5b is `make signoff` from a clean checkout of commit
47c61f7 (6 threads), on the frozen RTL of commit 6a78877: it went from
synthesis to GDS and through the whole sign-off and the own checks, with 24
checks passed and SIGNOFF FAIL only because it carried R4's pending list.
Its misses stand in `signoff/pending` with their figures. A second sign-off
of the same layout with that list and `--record` gave SIGNOFF OPEN with 24
checks passed and wrote `runs/signoff.csv`. The flow files of the current commit
are those of 47c61f7; later commits add the kit-update ECO's scripts,
records and documents.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Die area | 34,530 to 34,600 um2 | 34,565 um2, 163.080 x 211.950 um | R5b sign-off | Met |
| Setup at SS, placed, ideal clocks | WNS within about 45 ps | -55.6 ps, TNS -6.7 ns (R1: -43.7 ps) | R5b, 47c61f7 | Open |
| Setup at SS, sign-off | 0 ps | -85.2 ps, TNS -9.16 ns, 265 endpoints (R4: -181 ps) | R5b sign-off | Open |
| Output budgets | SDC | pass (R4: -1.0 ps at `sh_req_ready`) | R5b sign-off | Met |
| Hold, sign-off, both modes | 0 ps | +3.8 ps at FF (R4: -89.9 ps) | R5b sign-off | Met |
| Slew, capacitance, port buffers | Liberty and SDC limits | 119 pins over slew at SS (worst 452 ps), 2 at TT; capacitance and port buffers pass | R5b sign-off | Open |
| Port registers' clock arrival | within 45.5 ps of the mean | pass (R4: 1 register) | R5b sign-off | Met |
| Clock-pin slew at TT | at most 60 ps | 177.6 ps, 20 of 14,694 pins | R5b sign-off | Open |
| Static IR drop | 3% per rail | VDD 4.77%, VSS 6.96% (R4 grid) | R5b sign-off | Open |
| DRC | no class beyond a stock block's | pass | R5b sign-off | Met |
| Routing, LVS | clean | 0 router violations; LVS passes | R5b sign-off | Met |
| Equivalence, RTL, gate simulation, crossings, structure | pass | pass | R5b sign-off | Met |
| Power at the workload | recorded | 98.7 mW (typical-only SRAM views, estimate) | R5b sign-off | Recorded |
| Hit samples per cycle x decoder cycles per pass | at least 2 | 1.0002 x 2 = 2.0004 | R5b sign-off bench | Met |
| Hit latency | at most 15 cycles | 15 cycles (4 lanes) | R5b sign-off bench | Met |
| Bench, coverage, mutants | all runs; 90% lines and branches; 26 of 30, 14 of 20 | 16 of 16; 100% and 100%; 30 of 30, 18 of 20 | R5b sign-off | Met |
| Cells | about 50,000 | 76,869 synthesized, 92,448 routed | R5b, 47c61f7 | Over the estimate |
| SLVT share | at most 25% of cells | 19.1% routed | R5b, `make check-targets` | Met |
| Utilization at floorplan, die aspect | 53%, 1.3:1 | 53.00%, 1.2997 | R5b, 47c61f7 | Met |
| Pin sides, macro orientation, chains, layers, M7 reservation | as specified | all pass on the final database | R5b, `make check-targets` | Met |
| Bump feed points | as the grid | pass | R5b, `make check-bumps` | Met |
| Scan shift through every chain | every chain | 8 chains, 14,694 flops pass | R5b `final.v`, `make check-scan-flush` | Met |
| No unknown control output after reset (Icarus, four-state) | none | 11 outputs known | R5b, `make check-reset-x` | Met |
| Clean rebuild | `make signoff` from a clean checkout | synthesis to the end of the own checks in about 2 h 45 min on 6 threads | R5b, 47c61f7 | Met |
| Kit-update ECO | no banned cell, targets on the new RC | scripts written; placed ECO passes the banned-cell check, routing not finished | trial on R4 | Open |

Timing figures on paths through the SRAMs rest on their typical-only views
with a 10% derate and are estimates.

The project's clock report (`make clock-report`) gives the trees after their
repair, on placement estimates, in run R5b:

| Clock | Corner | Free registers, mean | Gated registers, mean | Spread of all | Clock-pin slew at TT |
|---|---|---|---|---|---|
| `clk` | SS | 420.0 ps | 430.5 ps | 96.2 ps | 36.6 ps |
| `clk` | FF | 254.3 ps | 265.3 ps | 55.3 ps | |
| `ctrl_clk` | SS | 436.2 ps | 429.9 ps | 30.7 ps | 28.5 ps |
| `ctrl_clk` | FF | 249.8 ps | 241.9 ps | 15.8 ps | |

On the final database the report extracts in its own session without the
cuts' resistance and reads 15.9 ps of clock-pin slew where the sign-off reads
177.6 ps, so its routed figures are not used.

## RTL freeze

The RTL is frozen at commit 6a78877, the RTL of runs R2, R3 and R4. A later
change to `rtl/` needs a reason from a report, a review finding or a failing
test, named in its commit message and in `runs/`.

## Closed and open

Closed: the specification, interface and integration documents and the
design review table; the reference model and two Murphi models; the RTL of
every unit at full size with all 12 macros, frozen; the testbench with full
line and branch coverage, in CI; the flow from synthesis to GDS with scan,
the power grid, clock trees with gate copies at their registers, routing on
M2 to M7 with every third M7 track kept free, and a Vt swap on extracted
parasitics after routing, rebuilt from a clean checkout by `make signoff`;
hold, output budgets and port registers at sign-off; the hand-off views
(`make views`); the project's own checks, each seen to fail on a planted
fault; the kit update's kit copies, decomposition table and banned-cell
check, each with a selftest.

Open:

- Setup after routing, -85.2 ps in R5b. The worst paths run from the
  address generator to the metadata cache's line registers, which the placer
  put at the north end of the central channel, across the west bank column
  (trial T04). The filter to result queue path needs 834 ps of cells at
  placement, so the placed aim would need a result register in the filter,
  one more cycle of hit latency; no RTL change was made.
- Slew on 119 pins at SS and clock-pin slew on 20 descriptor registers at
  TT. A repair with rerouting after detailed routing (trial T05) repaired
  slew and hold on estimates, but its incremental detailed route cost as
  much as a full one and stopped on DRT-1231; it is not in the flow.
- IR drop, 4.77% and 6.96% on R4's grid. The denser grid of trial T03 read
  2.73% and 2.62% on R4's placement, but its full run R5a was stopped in
  global route's first incremental reroute after 45 minutes.
- The kit-update ECO's detailed route on R4's database had not finished;
  no ECO layout, sign-off or hand-off views exist yet.
- The block is about 77,000 cells against the estimate of 50,000 at 4 decode
  lanes (record S01). Hit latency at 4 lanes is exactly the 15-cycle limit.
- Two mutants in the decoder's power-saving enables survive. Each changes
  only loads that are overwritten before any output uses them, the
  sign-off's proof of that times out, and a bench may not reach inside the
  design to check a gate enable, so no test kills them.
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
through clock trees, routing and fill to the GDS. `make` also builds the
hand-off views (`make views`). `make signoff` runs the whole sign-off on the
layout and then the project's own checks; from a clean checkout it builds
everything first. `make picture` draws the final layout with cells coloured by unit, and
`make clock-report` reports the clock trees. `make eco` runs the kit-update
ECO on the frozen database and `make signoff-eco` its sign-off.
`make ci-flow` runs the flow through global placement and scan stitching with
the target checks, and `make signoff-early` holds the placed database to the
constraints and taps. `bash .ci/run` runs what CI runs.
