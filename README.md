# Velella-TEX

Velella-TEX is the texture unit of one GPU shader core. It samples
delta-compressed RGBA8 render targets directly: two bilinear samples per
request, through a metadata cache and a four-way sector cache, a residual
decoder and a bilinear filter, with results in request order. It is one flat
block on ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) with 12 SRAM macros.

![Placed layout](runs/placed.png)

## Targets and results

The figures below come from the commit and run named in each row. The block
is **not signed off**: the flow reaches detailed placement, and the clock
tree, routing and the full sign-off have not been run.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Clock `clk` at SS, placed setup | 909 ps, WNS within about 45 ps | WNS -68.4 ps, TNS -4.7 ns | P02, 7920adf | Open |
| Hold at SS, placed | 0 ps with 8 ps uncertainty | +7.2 ps, ideal clocks | P02, 7920adf | Open until the clock tree |
| Hit samples per cycle x decoder cycles per pass | at least 2 | 1.0002 x 2 = 2.0004 | bench `workload`, 7920adf | Met |
| Hit latency | at most 15 cycles | 15 cycles (4 lanes) | bench `workload`, 7920adf | Met |
| Bench, mutants | all runs pass; 26 of 30, 14 of 20 | 16 of 16 items; 30 of 30, 17 of 20 | sign-off function, 7920adf | Passed |
| Cells | about 50,000 | 75,649 synthesized, 79,923 placed | P02, 7920adf | Over the estimate |
| SLVT share | at most 25% of cells | 13.4% synthesized, 16.6% placed | P02, 7920adf | Met |
| Utilization at floorplan | 53% | 52.99% | P02, 7920adf | Met |
| Die aspect | 1.3:1, taller than wide | 162.378 x 211.140 um, 1.3003 | P02, 7920adf | Met |
| Global route overflow | 0 | 0 | P02, 7920adf | Met at placement |
| Pin sides, macro orientation, chains, layers | as specified | pass | `make check-targets` on P02 | Met |
| Constraints and taps | sign-off early | PARTIAL, 5 of 5 groups pass | `signoff run --early`, P02 | Met |
| Static IR drop | 3% per rail | not measured | | Open |
| Setup and hold at FF, shift mode, routing, DRC, LVS, power | sign-off | not run | | Open |
| Kit update ECO | no banned cell | 91 banned instances counted at synthesis | P02, 7920adf | Open |

Estimates from the placed database rest on the SRAMs' typical-only views with
a 10% derate.

## Closed and open

Closed: the specification, the interface and integration documents, the
design review table, the RTL of every unit at full size with all 12 macros, the
reference model and its generated cases, two Murphi models (`make model`, both
pass and each catches its planted faults), the testbench of twelve runs, the
mutant check, the flow from synthesis to detailed placement with scan and the
power grid, and the early sign-off.

Open:

- Placed setup at SS is 68 ps short (7.5% of the period), in the filter and
  the result queue's write select behind it. The aim at placement is about 5%.
- The block is about 76,000 cells against the estimate of 50,000, at 4 decode
  lanes. The first synthesis gave 80,451 cells at 4 lanes and 99,838 at 8, so
  4 lanes was chosen as the nearer (record S01).
- The hit latency at 4 lanes is 15 cycles, exactly the limit, because the
  decoder's field offsets take two cycles at the slow corner.
- Clock tree synthesis, hold repair, routing, GDS and the full sign-off in both
  modes have not been run, so nothing is signed off and no figure stands in
  `signoff/pending` yet.
- Coverage is not yet in CI (it comes with RTL freeze), and the four-state
  Icarus run and the scan flush simulation are not written.
- Three mutants in power-saving enables survive (a decoder clock gate's reset
  term, a decoder load enable and a metadata read enable for empty passes);
  no port-visible behaviour distinguishes them.
- The ECO for the kit update has not started.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `velella_tex` |
| `macros/` | Behavioural models of the four SRAM macros, for simulation |
| `tb/` | Self-checking top-level testbench, twelve runs |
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
`read_slang`, OpenROAD, Verilator, Python 3 with pytest, and the ASAP7 kit as
installed with OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). `make
model` needs rumur from Debian's packages.

## Use

The test command is

    signoff run signoff/velella_tex.toml --only lock,design,bench,mutants

which `make signoff-function` runs. `make place` runs the flow from synthesis
to detailed placement into `build/velella_tex`, `make ci-flow` runs it through
global placement and scan stitching with the target checks, and `make
signoff-early` holds the placed database to the constraints and taps. `bash
.ci/run` runs all of these as CI does.
