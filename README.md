# Velella-TEX

Velella-TEX is the texture unit of one GPU shader core. It samples
delta-compressed RGBA8 render targets directly: two bilinear samples per
request, through a metadata cache and a four-way sector cache, a residual
decoder and a bilinear filter, with results in request order. It is one flat
block on ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) with 12 SRAM macros.

![Routed layout of run R6, standard cells coloured by unit: decoder red, filter green, sector tags blue, metadata cache orange, address generator purple, register file cyan, result queue magenta, L2 port lime, pending FIFO pink, macros lilac; the black bands are rows removed under the M8 power straps](runs/routed.png)

## Release 1.0

Release 1.0 is commit RELEASE_COMMIT. The block is **not signed off**: both levels
end SIGNOFF OPEN, with the misses listed below and in `signoff/pending`.
The figures come from run R6 (record `runs/r6_release.rst`), a `make
signoff` that rebuilt the frozen design and the kit-update ECO to GDS and
ran both sign-offs, the own checks and the hand-off views. Its stages up to
the Vt swap after routing were built from a fresh clone of commit d602e2d,
whose flow inputs equal the release's, and the content stamps reran only
what differs. A recording sign-off of each level on the same layouts, with
the renewed pending list, wrote `runs/signoff.csv`.

## Targets and results

The frozen design is the layout that the flow builds from the frozen RTL.
The ECO is that layout after the kit's late update (banned cells replaced,
M1 to M4 capacitance 12% higher), repaired on the new RC. Timing figures on
paths through the SRAMs rest on their typical-only views with a 10% derate
and are estimates, and so are power and IR drop.

| Target | Limit | Frozen design, R6 | ECO, R6 | State |
|---|---|---|---|---|
ROWS
## Closed and open

Closed: the specification, interface and integration documents and the
design review table; the reference model and two Murphi models; the RTL of
every unit at full size with all 12 macros, frozen; the testbench with full
line and branch coverage, in CI; the flow from synthesis to GDS with scan,
the power grid, clock trees with gate copies at their registers, routing on
M2 to M7 with every third M7 track kept free, a Vt swap on extracted
parasitics after routing and a repair with rerouting after it, rebuilt from
a clean checkout by `make signoff`; hold, output budgets, static IR drop and
clock-pin slew at sign-off; the kit-update ECO from the frozen database to
GDS with no banned cell; the hand-off views of both levels, each checked
against the database and flat timing; the project's own checks, each seen
to fail on a planted fault.

Open, each with its figure in `signoff/pending`:

OPEN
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
