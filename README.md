# Velella-TEX

Velella-TEX is the texture unit of one GPU shader core. It samples
delta-compressed RGBA8 render targets directly: two bilinear samples per
request, through a metadata cache and a four-way sector cache, a residual
decoder and a bilinear filter, with results in request order. It is one flat
block on ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) with 12 SRAM macros.

![Placed layout of run R1](runs/placed.png)

## Targets and results

The figures below come from the commit and run named in each row. The block
is **not signed off**. Run R2, on the RTL of commit 6a78877 (the RTL of this
tree), went from synthesis to GDS and through the whole sign-off, which gave
SIGNOFF FAIL with 24 checks passed; every failed item stands in
`signoff/pending` with its figure. Run R1, on the RTL of commit cce0e4b, is
the earlier full pass.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup at SS, placed, ideal clocks | WNS within about 45 ps | -43.7 ps, TNS -2.2 ns | R1, cce0e4b | Met |
| Setup at SS, sign-off | 0 ps | -353 ps, TNS -71.8 ns, 1,244 endpoints | R2 sign-off | Open |
| Setup at TT, sign-off | 0 ps | met | R2 sign-off | Met |
| Hold, sign-off, both modes | 0 ps | -11.2 ps at FF (20 endpoints), -4.5 ps at SS | R2 sign-off | Open |
| Slew, capacitance, port buffers | Liberty and SDC limits | 461 pins over slew at SS (worst 770 ps); one pin over capacitance; ports unbuffered | R2 sign-off | Open |
| Port registers' clock arrival | within 45.5 ps of the mean | 46.5 ps, 1 of 676 | R2 sign-off | Open |
| Clock-pin slew at TT | at most 60 ps | 164 ps on 1 pin | R2 sign-off | Open |
| Static IR drop | 3% per rail | VDD 27.0%, VSS 11.0% | R2 sign-off | Open |
| Routing, DRC, LVS | clean | 0 router violations; DRC and LVS pass | R2 sign-off | Met |
| Equivalence, RTL, gate simulation, crossings, structure | pass | pass | R2 sign-off | Met |
| Power at the workload | recorded | 96.0 mW (typical-only SRAM views, estimate) | R2 sign-off | Recorded |
| Hit samples per cycle x decoder cycles per pass | at least 2 | 1.0002 x 2 = 2.0004 | bench `workload`, 6a78877 | Met |
| Hit latency | at most 15 cycles | 15 cycles (4 lanes) | bench `workload`, 6a78877 | Met |
| Bench, coverage, mutants | all runs; 90% lines and branches; 26 of 30, 14 of 20 | 16 of 16; 100% and 100%; 30 of 30, 18 of 20 | R2 sign-off | Met |
| Cells | about 50,000 | 76,869 synthesized, 95,732 routed | R2, 6a78877 | Over the estimate |
| SLVT share | at most 25% of cells | 14.2% routed | R2, `make check-targets` | Met |
| Utilization at floorplan, die aspect | 53%, 1.3:1 | 53.00%, 163.080 x 211.950 um (1.2997) | R2, 6a78877 | Met |
| Pin sides, macro orientation, chains, layers, M7 reservation | as specified | all pass on the final database | R2, `make check-targets` | Met |
| Bump feed points | as the grid | pass | R2, `make check-bumps` | Met |
| Scan shift through every chain | every chain | 8 chains, 14,694 flops pass | R2 `final.v`, `make check-scan-flush` | Met |
| No unknown control output after reset (Icarus, four-state) | none | 11 outputs known | `make check-reset-x`, 6a78877 | Met |
| Kit update ECO | no banned cell | 164 banned instances at synthesis | R2, 6a78877 | Open |

Timing figures on paths through the SRAMs rest on their typical-only views
with a 10% derate and are estimates.

## RTL freeze

The RTL is frozen at commit 6a78877, the RTL of runs R2 and R3. A later
change to `rtl/` needs a reason from a report, a review finding or a failing
test, named in its commit message and in `runs/`.

## Closed and open

Closed: the specification, interface and integration documents and the
design review table; the reference model and two Murphi models; the RTL of
every unit at full size with all 12 macros; the testbench of twelve runs with
full line and branch coverage; the flow from synthesis to GDS with scan, the
power grid, clock trees for both clocks and routing on M2 to M7 with every
third M7 track kept free; the project's own checks (floorplan and scan
targets, bump feed points, four-state reset, scan flush), each seen to fail
on a planted fault; and the first full sign-off run.

Open:

- Timing after routing. The worst setup paths run through long nets that
  global routing left over the slew limit; a repair stage on the routed
  database is not written yet. Hold misses of up to 11 ps remain.
- The power grid. Static IR drop is far over 3% because the rails reach the
  M9 straps only through single-column via stacks; the grid needs straps on
  middle layers.
- Port registers' clock arrival and clock-pin slew on a few leaves.
- Port buffers, inserted at detailed placement since commit e03ca49, have not
  been through a routed run yet.
- The result queue sits by the west pins, far from the filter that feeds it,
  and the address generator's request descriptor gate missed by 79 ps after
  the tree (R2). Both are taken on by placement and repair first.
- `make signoff` has not been run from a clean checkout; R1 was built stage
  by stage as described in its record, and R2 by `make gds` whose fill stage
  came from a later commit than its other stages.
- The block is about 76,000 cells against the estimate of 50,000 at 4 decode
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
to detailed placement into `build/velella_tex`, and `make gds` (or `make`)
continues through clock trees, routing and fill to the GDS. `make signoff`
runs the whole sign-off on that layout and then the project's own checks.
`make ci-flow` runs the flow through global placement and scan stitching with
the target checks, and `make signoff-early` holds the placed database to the
constraints and taps. `bash .ci/run` runs what CI runs.
