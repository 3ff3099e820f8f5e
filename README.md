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

RESULTS_TABLE

## Closed and open

OPEN_LIST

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
