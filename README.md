# Velella-TEX

Velella-TEX is the texture unit of one GPU shader core. It samples
delta-compressed RGBA8 render targets directly, two bilinear samples per
request, through a metadata cache, a four-way sector cache, a residual
decoder and a bilinear filter, and returns results in request order. It is
one flat block on ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) with 12 SRAM macros.
It has three levels: the frozen design `velella_tex`, its kit-update ECO
`velella_tex_eco`, and derivative B `velella_tex_b`, the same block at its
ports rebuilt in less area on the kit's late update.

![Routed layout of the frozen design in run R12, standard cells coloured by unit (legend in runs/runs.rst)](runs/routed.png)

## 1. Targets and results

The released figures are those of commit 09361e0, release 1.2, which run
R12 built and signed off (record `runs/r12_release.rst`, excerpts
`runs/r12_*_signoff.txt`, `runs/signoff.csv`). The last column is run
B08 of commit 15ca67e, the last full pass of B's power and cell recovery
for release 1.3, which failed the clock-pin slew limit and is no release
(record `runs/b06_power_recovery.rst`, excerpt `runs/b08_signoff.txt`).
Each figure names its run. Timing through the
SRAMs, power and IR drop are estimates, since the macros have typical-only
views. Every figure meets its limit except those marked open. The targets
and results of the three levels are listed below.

| Target | Limit | `velella_tex` | `velella_tex_eco` | `velella_tex_b` | `velella_tex_b`, run B08 |
|---|---|---|---|---|---|
| Sign-off, recording and release | SIGNOFF PASS | PASS, PASS (R12) | PASS, PASS (R12) | PASS, PASS (R12) | FAIL: clocks, rebuilt, record (B08) |
| Die area | 34,530 to 34,600 um2, B 31,525 to 31,595 um2 | 34,565 um2 (R12) | 34,565 um2 (R12) | 31,558 um2 (R12) | 31,558 um2 (B08) |
| Setup at SS | at least 0 ps | +11.1 ps (R12) | +10.3 ps (R12) | +6.4 ps (R12) | +3.4 ps (B08) |
| Hold at FF, both modes | at least 0 ps | +6.8 ps (R12) | +7.5 ps (R12) | +7.8 ps (R12) | +3.8 ps (B08) |
| Clock-pin slew at TT | at most 60 ps | 40.0 ps (R12) | 41.6 ps (R12) | 43.9 ps (R12) | 65.8 ps (B08), over the limit |
| Port registers' clock arrival | within 45.45 ps of the mean | 37.7 ps (R12) | 35.5 ps (R12) | 33.6 ps (R12) | 32.7 ps (B08) |
| Static IR drop, VDD and VSS | 3% per rail | 2.67%, 2.37% (R12) | 2.68%, 2.40% (R12) | 2.30%, 2.09% (R12) | 1.98%, 1.90% (B08) |
| VSS bumps on the chip's one pattern | required of B in release 1.3 | yes (R12) | yes (R12) | own offsets (R12), open | yes (B08) |
| DRC, routing, LVS | clean | clean (R12) | clean (R12) | clean (R12) | clean (B08) |
| SLVT share | at most 25% of cells | 10.4% (R12) | 10.7% (R12) | 9.4% (R12) | 10.2% (B08) |
| Banned cells | none after the update | 164, before it (R12) | 0 (R12) | 0 (R12) | 0 (B08) |
| Hit latency, one pass | at most 15 cycles | 15 (R12) | 15 (R12) | 15 (R12) | 15 (B08) |
| Samples per cycle x decoder cycles per pass | at least 2 | 2.0004 (R12) | 2.0004 (R12) | 2.0004 (R12) | 2.0004 (B08) |
| Bench runs, line and branch coverage | all, 90% | 16 of 16, 100% (R12) | 16 of 16, 100% (R12) | 16 of 16, 100% (R12) | 16 of 16, 100% (B08) |
| Mutants caught, two sets | 85% and 70%, B 26 of 30 and 14 of 20 | 30 of 30, 18 of 20 (R12) | as the frozen design (R12) | 29 of 30, 18 of 20 (R12) | 29 of 30, 18 of 20 (B08) |
| Power at the workload, TT | recorded, B at most 86.6 mW | 92.8 mW (R12) | 93.5 mW (R12) | 91.2 mW (R12), open | 88.7 mW (B08), open |
| Cells placed and routed, without taps, fill, decap and macros | about 50,000 planned, B at most 68,000 | 90,618 (R12), over the plan | 90,855 (R12), over the plan | 74,870 (R12), open | 70,897 (B08), open |

The full tables of each level, the clock report and the release notes are
in `runs/history.rst`, and every run is listed in `runs/runs.rst`.

## 2. Closed and open

Closed:

- The specification, interface, integration notes and design review, the
  reference model and two Murphi models.
- Release 1.1's RTL, frozen at 6a78877, and B's, frozen at 4764b33, with the
  locked testbench at full line and branch coverage.
- The flow from synthesis to GDS for all three levels, and the hand-off
  views of the ECO and of B in `handoff/`, B's from run R12.
- Release 1.1 (commit 63d0b6b, run R11) and release 1.2 (commit 09361e0,
  run R12), with `signoff run --release` passing at every level.
- B's flow on the chip's one bump pattern, with M8 bars over the narrow
  macros that keep the deck's rules: DRC clean and IR drop 1.98% and 1.90%
  in run B07 (records T21 and B06).
- `make signoff` on two lanes of cores whose threads add up to 15.
- CI in two lanes with every level's early sign-off.

Open:

- Release 1.3: no pass of B's new flow has met every limit yet. Runs B06
  to B08 failed the clock-pin slew limit at TT on gates of 30 to 36
  registers behind one buffer, up to 76.2 ps. Commit 484567d keeps the
  builder's tree for those gates, and no pass has built it. B's hand-off
  views are still R12's, so a pass within every limit must write new views
  before the release run, one clean `make signoff SIGNOFF_ARGS=--record`
  and `make signoff-release`.
- B's power at the workload and its cell count miss their targets after
  three full passes and stand in `signoff/pending` with their best
  figures. What limits them is given in record B06, section 6.
- The placer's mirroring at the end of release 1.1's tree repair does not
  repeat from run to run, so the ECO's timing models and constraints are
  not compared on a rebuild.
- Two mutants survive on release 1.1 and three on B, within the bars, and
  the testbench is locked.
- CI took 26 min 11 s, above its aim of 20 minutes (record T19).

The full lists are in `runs/history.rst`, section 3.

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
| `make signoff` | Builds and signs off all three levels from what is missing |
| `make signoff-release` | Release sign-off of each level after a recording `make signoff` |
| `make ci-flow`, `make signoff-early` | Flow through global placement with the target checks, early sign-off |
| `make picture`, `make clock-report` | Layout picture by unit, clock tree report |
