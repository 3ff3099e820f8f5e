# Velella-TEX

Velella-TEX is the texture unit of one GPU shader core. It samples
delta-compressed RGBA8 render targets directly: two bilinear samples per
request, through a metadata cache and a four-way sector cache, a residual
decoder and a bilinear filter, with results in request order. It is one flat
block on ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) with 12 SRAM macros.

![Routed layout of run R3: macros, cells and clock trees](runs/routed.png)

## Targets and results

The figures below come from the commit and run named in each row. The block
is **not signed off**. Run R4 is `make signoff` from a clean checkout of
commit 16c0849, on the frozen RTL of commit 6a78877: it went from synthesis
to GDS and through the whole sign-off and the own checks, with 24 checks
passed. Its misses stand in `signoff/pending` with their figures. Run R3, the
same from commit a304973, gave SIGNOFF OPEN with 23 checks passed and is the
run whose figures `runs/signoff.csv` holds; its macro-stack DRC markers are
gone in R4.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup at SS, placed, ideal clocks | WNS within about 45 ps | -43.7 ps, TNS -2.2 ns | R1, cce0e4b | Met |
| Setup at SS, sign-off | 0 ps | -181 ps, TNS -54.2 ns, 1,238 endpoints (R3: -150 ps) | R4 sign-off | Open |
| Setup at TT, sign-off | 0 ps | met; one output at SS misses by 1.0 ps | R4 sign-off | Met at TT |
| Hold, sign-off, both modes | 0 ps | -89.9 ps at FF (287 endpoints), -68.5 ps at SS | R4 sign-off | Open |
| Slew, capacitance, port buffers | Liberty and SDC limits | 110 pins over slew at SS (worst 367 ps); capacitance and port buffers pass | R4 sign-off | Open |
| Port registers' clock arrival | within 45.5 ps of the mean | 71.8 ps, 1 of 676 at SS | R4 sign-off | Open |
| Clock-pin slew at TT | at most 60 ps | 175 ps, 131 pins | R4 sign-off | Open |
| Static IR drop | 3% per rail | VDD 5.04%, VSS 6.26% (R2: 27.0%, 11.0%) | R4 sign-off | Open |
| DRC | no class beyond a stock block's | pass (R3: 1,022 markers on macro stack pads, fixed in b989632) | R4 sign-off | Met |
| Routing, LVS | clean | 0 router violations; LVS passes | R4 sign-off | Met |
| Equivalence, RTL, gate simulation, crossings, structure | pass | pass | R4 sign-off | Met |
| Power at the workload | recorded | 97.1 mW (typical-only SRAM views, estimate) | R3 sign-off | Recorded |
| Hit samples per cycle x decoder cycles per pass | at least 2 | 1.0002 x 2 = 2.0004 | R3 sign-off bench | Met |
| Hit latency | at most 15 cycles | 15 cycles (4 lanes) | R3 sign-off bench | Met |
| Bench, coverage, mutants | all runs; 90% lines and branches; 26 of 30, 14 of 20 | 16 of 16; 100% and 100%; 30 of 30, 18 of 20 | R3 sign-off | Met |
| Cells | about 50,000 | 76,869 synthesized, 94,744 routed | R4, 16c0849 | Over the estimate |
| SLVT share | at most 25% of cells | 15.4% routed | R4, `make check-targets` | Met |
| Utilization at floorplan, die aspect | 53%, 1.3:1 | 53.00%, 163.080 x 211.950 um (1.2997) | R3, a304973 | Met |
| Pin sides, macro orientation, chains, layers, M7 reservation | as specified | all pass on the final database | R4, `make check-targets` | Met |
| Bump feed points | as the grid | pass | R4, `make check-bumps` | Met |
| Scan shift through every chain | every chain | 8 chains, 14,694 flops pass | R4 `final.v`, `make check-scan-flush` | Met |
| No unknown control output after reset (Icarus, four-state) | none | 11 outputs known | R4, `make check-reset-x` | Met |
| Clean rebuild | `make signoff` from a clean checkout | synthesis to the end of the own checks in about 2 h 10 min on 8 threads | R4, 16c0849 (R3, a304973) | Met |
| Kit update ECO | no banned cell | 164 banned instances at synthesis | R2, 6a78877 | Open |

Timing figures on paths through the SRAMs rest on their typical-only views
with a 10% derate and are estimates.

## RTL freeze

The RTL is frozen at commit 6a78877, the RTL of runs R2, R3 and R4. A later
change to `rtl/` needs a reason from a report, a review finding or a failing
test, named in its commit message and in `runs/`.

## Closed and open

Closed: the specification, interface and integration documents and the
design review table; the reference model and two Murphi models; the RTL of
every unit at full size with all 12 macros, frozen; the testbench of twelve
runs with full line and branch coverage, in CI; the flow from synthesis to
GDS with scan, the power grid, clock trees for both clocks and routing on M2
to M7 with every third M7 track kept free, rebuilt from a clean checkout by
`make signoff`; the hand-off views (`make views`); the project's own checks
(floorplan and scan targets, bump feed points, four-state reset, scan flush),
each seen to fail on a planted fault; and full sign-off runs, whose misses
are all listed.

Open:

- Setup after routing (-181 ps in R4). The worst paths start at registers
  behind clock gates, whose branches of the tree arrive up to 160 ps after
  the free registers that capture them (R3). The tree builder balances gated branches
  only coarsely, and delaying early leaves afterwards did not help (R3
  record). No repair stage follows detailed routing yet.
- Hold after routing, up to 90 ps at FF: global route's second repair round
  reroutes nets after its hold repair.
- The power grid. Static IR drop is 5.0% and 6.3% (R4). The M8 straps that
  spread current across the rows are 0.36 um wide, since a wider strap cuts
  the stacks of the rails beside it, and M9 may be at most 2 um wide.
- Port registers' clock arrival (the reset input registers sit on a late
  gated branch in R3; one register in R4) and clock-pin slew on 131 pins
  at TT.
- The result queue sits by the west pins, far from the filter that feeds it.
- The block is about 77,000 cells against the estimate of 50,000 at 4 decode
  lanes (record S01). Hit latency at 4 lanes is exactly the 15-cycle limit.
- Two mutants in power-saving enables of the decoder survive; no
  port-visible behaviour distinguishes them.
- The ECO for the kit update has not started.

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
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the target checks |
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
everything first. `make picture` draws the final layout.
`make ci-flow` runs the flow through global placement and scan stitching with
the target checks, and `make signoff-early` holds the placed database to the
constraints and taps. `bash .ci/run` runs what CI runs.
