# Velella-TEX

Velella-TEX is the texture unit of one GPU shader core. It samples
delta-compressed RGBA8 render targets directly, two bilinear samples per
request, through a metadata cache, a four-way sector cache, a residual
decoder and a bilinear filter, and returns results in request order. It is
one flat block on ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) with 12 SRAM macros.
It has three levels: the frozen design `velella_tex`, its kit-update ECO
`velella_tex_eco`, and derivative B `velella_tex_b`, the same block at its
ports rebuilt in less area on the kit's late update.

![Routed layout of the frozen design in run R12, whose figures run R13 repeats, standard cells coloured by unit (legend in runs/runs.rst)](runs/routed.png)

## 1. Targets and results

The figures below come from the builds that carry the repairs of the
pending FIFO and of `scan_en`'s timing (records `runs/r13_repairs.rst` and
`runs/b12_last_paths.rst`, excerpts `runs/r13_signoff.txt`,
`runs/r13_eco_signoff.txt` and `runs/b12_signoff.txt`, figures in
`runs/signoff.csv`). The frozen design is run R13's rebuild of its
unchanged RTL and scripts, signed off at commit 99b6da5, and its figures
equal release 1.2's run R12. The ECO is run R13's, built and signed off at
commit 99b6da5. B is run B12: run B10's flow to its finish (commit
264f5d5, whose flow stages are unchanged since), then B's last-path stage,
views and recording sign-off at commit 5417cf5. Release 1.2 (commit
09361e0, run R12) stays the last release. Timing through the SRAMs, power and IR
drop are estimates, since the macros have typical-only views. Every figure
meets its limit except those marked open.

| Target | Limit | `velella_tex` | `velella_tex_eco` | `velella_tex_b` |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS (R13) | PASS (R13) | PASS (B12) |
| Pending FIFO repairs, `scan_en` timed in mode shift | both | neither: frozen RTL and constraints | both (R13) | both (B12) |
| Die area | 34,530 to 34,600 um2, B 31,525 to 31,595 um2 | 34,565 um2 (R13) | 34,565 um2 (R13) | 31,558 um2 (B12) |
| Setup at SS | at least 0 ps | +11.1 ps (R13) | +10.8 ps (R13) | +5.1 ps (B12) |
| Hold at FF, both modes | at least 0 ps | +6.8 ps (R13) | +6.0 ps (R13) | +6.8 ps (B12) |
| Clock-pin slew at TT | at most 60 ps | 40.0 ps (R13) | 41.2 ps (R13) | 56.5 ps (B12) |
| Port registers' clock arrival | within 45.45 ps of the mean | 37.7 ps (R13) | 35.4 ps (R13) | 33.5 ps (B12) |
| Static IR drop, VDD and VSS | 3% per rail | 2.67%, 2.37% (R13) | 2.68%, 2.40% (R13) | 1.99%, 1.89% (B12) |
| VSS bumps on the chip's one pattern | required of B in release 1.3 | yes (R13) | yes (R13) | yes (B12) |
| DRC, routing, LVS | clean | clean (R13) | clean (R13) | clean (B12) |
| SLVT share | at most 25% of cells | 10.4% (R13) | 10.8% (R13) | 10.3% (B12) |
| Banned cells | none after the update | 164, before it (R13) | 0 (R13) | 0 (B12) |
| Hit latency, one pass | at most 15 cycles | 15 (R13) | 15 (R13) | 15 (B12) |
| Hit latency behind hits of n passes | specification 6.2 | grows without bound at 4 lanes | within the bounds at k = 1 (R13) | within the bounds at k = 1 (B12) |
| Samples per cycle x decoder cycles per pass | at least 2 | 2.0004 (R13) | 2.0004 (R13) | 2.0004 (B12) |
| Bench runs, line and branch coverage | all, 90% | 16 of 16, 100% (R13) | 16 of 16, 100% (R13) | 16 of 16, 100% (B12) |
| Mutants caught, two sets | 85% and 70%, B 26 of 30 and 14 of 20 | 30 of 30, 18 of 20 (R13) | 30 of 30, 18 of 20 (R13) | 29 of 30, 18 of 20 (B12) |
| Power at the workload, TT | recorded, B at most 86.6 mW | 92.8 mW (R13) | 93.5 mW (R13) | 90.4 mW (B12), open |
| Cells placed and routed, without taps, fill, decap and macros | about 50,000 planned, B at most 68,000 | 90,618 (R13), over the plan | 90,856 (R13), over the plan | 71,326 (B12), open |

The frozen design's bench runs leave out the two stream checks of the
repairs (`+stream`), which fail on its RTL (record R13, section 1). The
full tables of earlier runs and the release notes are in
`runs/history.rst`, and every run is listed in `runs/runs.rst`.

## 2. Closed and open

Closed:

- The specification, interface, integration notes and design review, the
  reference model and two Murphi models.
- Release 1.1's RTL, frozen at 6a78877, with B's RTL and the ECO's patch
  repairing its pending FIFO, and the testbench at full line and branch
  coverage, with a build at eight lanes (`make bench-lanes8`).
- The flow from synthesis to GDS for all three levels, and the hand-off
  views of the ECO (run R13) and of B (run B12) in `handoff/`.
- Release 1.1 (commit 63d0b6b, run R11) and release 1.2 (commit 09361e0,
  run R12), with `signoff run --release` passing at every level.
- The two pending FIFO repairs and `scan_en` timed in mode shift, on the
  ECO and on B, each with a test that fails on the unrepaired design, and
  every level signed off with them: the ECO in run R13 and B in run B12.
  The frozen design keeps its frozen RTL and constraints and signed off in
  run R13.
- B's flow on the chip's one bump pattern, with the clock-pin slew within
  its limit (56.5 ps in run B12), ending in a stage that mends B's last
  setup and hold paths on the routed database (`make VARIANT=b paths`,
  `eco/b_last_paths.tcl`, record B12).
- CI in two lanes with every level's early sign-off.

Open:

- B's power at the workload (90.4 mW in B12, best 88.46 mW in B07, target
  86.6 mW) and its cell count (71,326 in B12, best 70,897 in B08, target
  68,000) miss their targets and stand in `tb/pending`. What limits them
  is given in record B06, section 6. The last-path stage added 42 cells.
- B's hold at FF is +6.8 ps, under the flow's repair margin of 8 ps, on
  `u_meta_cache.written_address[10]` to `u_meta_cache.g_line[3].address[10]`,
  which the last-path stage timed above 8 ps with placement estimates on
  the nets that it routed again (record B12, section 3). It meets the
  limit of 0 ps.
- No release run has been made of this state. Release 1.3 waits for B's
  power and cell targets, which `signoff run --release` holds open while
  they stand in `tb/pending`.
- The frozen design keeps the two pending FIFO faults and `scan_en`
  untimed in mode shift, since its RTL and scripts are frozen. The ECO
  carries the repairs, and the chip takes the ECO's views.
- Two mutants survive on the frozen design and the ECO and three on B, within the bars.
- CI took 28 min 30 s on the last landing, above its aim of 20 minutes.

The earlier lists are in `runs/history.rst`, section 3.

## 3. Tools

The project needs the machine's installed `signoff` command, which is its
sign-off, and only SIGNOFF PASS counts as signed off. It also needs Yosys
with `read_slang`, SymbiYosys with Yices, OpenROAD, KLayout, Verilator,
Icarus Verilog, Python 3 with pytest, and the ASAP7 kit as installed with
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). `make model` needs
rumur from Debian's packages.

## 4. Tests

The test command is

    signoff run signoff/velella_tex.toml --only lock,design,bench,coverage,mutants

which `make signoff-function` runs. B's is `make VARIANT=b
signoff-function`. CI runs both, with the flows to placement and the early
sign-offs, by `bash .ci/run`.

## 5. Make targets

The main targets are listed below. `VARIANT=b` builds B with the same
targets into `build/velella_tex_b`. The integration notes, section 10, give
every target and variable.

| Target | Does |
|---|---|
| `make place` | Synthesis to detailed placement into `build/velella_tex` |
| `make gds` | On through clock trees, routing, repair and fill to the GDS |
| `make views`, `make views-eco` | Hand-off views of the frozen design, of the ECO |
| `make eco`, `make signoff-eco` | The kit-update ECO on the frozen database, its sign-off |
| `make VARIANT=b paths` | B's last setup and hold paths mended on its finished database, into `build/velella_tex_b/paths` |
| `make signoff` | Builds and signs off all three levels from what is missing |
| `make signoff-release` | Release sign-off of each level after a recording `make signoff` |
| `make ci-flow`, `make signoff-early` | Flow through global placement with the target checks, early sign-off |
| `make picture`, `make clock-report` | Layout picture by unit, clock tree report |
