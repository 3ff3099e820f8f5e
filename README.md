# Velella-TEX

Velella-TEX is the texture unit of one GPU shader core. It samples
delta-compressed RGBA8 render targets directly: two bilinear samples per
request, through a metadata cache and a four-way sector cache, a residual
decoder and a bilinear filter, with results in request order. It is one flat
block on ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) with 12 SRAM macros.
Derivative B, the same block rebuilt in less area on the kit's late update,
has a section of its own below.

![Routed layout of run R12, the frozen design of release 1.2, standard cells coloured by unit: decoder red, filter green, sector tags blue, metadata cache orange, address generator purple, register file cyan, result queue magenta, L2 port lime, pending FIFO pink, core control yellow, macros lilac; the black bands are rows removed under the M8 power straps](runs/routed.png)

## State

**Release 1.2 is commit 09361e0. All three levels are signed off: the
frozen design, its kit-update ECO and derivative B.** Run R12 (record
`runs/r12_release.rst`) is the release run: one `make signoff
SIGNOFF_ARGS=--record` in a fresh clone of 09361e0, alone on the machine,
with the frozen design and B built side by side at eight threads each and
the ECO after the frozen design, in 3 h 18 min, then `make
signoff-release`'s three release sign-offs on that build, which ran by
hand after that target ran out of memory (record R12, section 6). The
commits after 09361e0 add R12's records, excerpts and figures and renew
`runs/signoff.csv` from R12's recording sign-offs. Of the files that the
flow reads they change only the Makefile's `signoff-release`, which now
runs the release sign-offs in the order R12 ran them by hand, and they
change no committed hand-off view.

- Frozen design `velella_tex`: SIGNOFF PASS, 28 checks passed in the
  recording sign-off and 29 in the release sign-off.
- Kit-update ECO `velella_tex_eco`: SIGNOFF PASS, 30 checks passed in the
  recording sign-off and 31 in the release sign-off, with `[frozen]`
  unchanged and no cell excepted, and the committed abstract of release
  1.1 equal to the rebuilt one.
- Derivative B `velella_tex_b`: SIGNOFF PASS, 29 checks passed in the
  recording sign-off and 30 in the release sign-off, with its outline
  judged against its goal and all five committed hand-off views equal to
  the rebuilt ones.
- Every own check and the views' checks passed on every level, and the
  view self-test on the frozen design's and B's views. `signoff/pending`
  holds no row.

B rebuilt run B04's bytes at every stage and in every view. The frozen
design rebuilt R11's databases up to the clock tree; its tree repair then
mirrored the cells that runs R9a and R9c mirrored, and its figures equal
R9c's (record R12, section 2). B's layout picture is
`runs/b_routed.png`, and the frozen design's `runs/routed.png`.

Release 1.1 is commit 63d0b6b, tagged `v1.1`, with the frozen design and
the ECO signed off in run R11 (record `runs/r11_release.rst`). Its ECO
hand-off views in `handoff/velella_tex_eco/` stay as released.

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

Every figure below comes from run R12, the release run of release 1.2 on
commit 09361e0 (record `runs/r12_release.rst`), unless it names another
run. Its stages up to the clock tree wrote the same databases as R9's and
R11's, so its placement figures are R9's too.

| Target | Limit | Frozen design, R12 | ECO, R12 | State |
|---|---|---|---|---|
| Die area | 34,530 to 34,600 um2 | 34,565 um2, 163.080 x 211.950 um | same outline, kept | Met |
| Setup at SS, placed, ideal clocks | WNS within about 45 ps | -3.0 ps, TNS -0.09 ns | n/a | Met |
| Setup at SS, sign-off | 0 ps | +11.1 ps, TNS 0 | +10.3 ps, TNS 0 | Met |
| Hold, sign-off, both modes | 0 ps | +6.8 ps at FF | +7.5 ps at FF | Met |
| Output budgets | SDC | pass | pass | Met |
| Slew and capacitance | Liberty and SDC limits | 0 pins over, worst slew 254.0 ps at SS; capacitance passes | 0 pins over, worst slew 263.8 ps at SS; capacitance passes | Met |
| Clock-pin slew at TT | at most 60 ps | 40.0 ps, 0 of 14,694 pins over | 41.6 ps, 0 pins over | Met |
| Port registers' clock arrival | within 45.45 ps of the mean | 0 of 676 `clk` port registers over, worst 37.7 ps at SS | 0 over, worst 35.5 ps at SS | Met |
| Static IR drop | 3% per rail | VDD 2.67%, VSS 2.37% | VDD 2.68%, VSS 2.40% | Met |
| DRC | no class beyond a stock block's | none in the 75 windows drawn | none in the 75 windows drawn | Met |
| Routing, LVS | clean | 0 router violations, 0 opens; LVS passes | 0 router violations, 0 opens; LVS passes | Met |
| Equivalence, RTL, gate simulation, crossings, structure | pass | pass | pass | Met |
| Frozen design kept by the ECO | ports, pins, pin order, outline, placement | n/a | 0 changes, no cell excepted | Met |
| Committed hand-off abstract rebuilt equal | equal | n/a | equal (`[[rebuilt]]`, 1 of 1, release 1.1's committed abstract); the timing models and constraints are not compared, since the placer's mirroring does not repeat | Met |
| Banned cells in the netlist | none after the update | 164 (the frozen design predates the update) | 0 (164 replaced) | Met |
| Power at the workload (TT) | recorded | 92.8 mW | 93.5 mW | Recorded |
| Cells routed, cell area | about 50,000 planned | 90,618, 13,838 um2 (76,842 synthesized) | 90,855, 13,848 um2 | Over the estimate |
| SLVT share | at most 25% of cells | 10.4% | 10.7% | Met |
| Hit samples per cycle x decoder cycles per pass | at least 2 | 1.0002 x 2 = 2.0004 | same netlist function | Met |
| Hit latency | at most 15 cycles | 15 cycles (4 lanes) | same | Met |
| Bench, coverage, mutants | all runs; 90% lines and branches; 85% and 70% caught | 16 of 16; 100% and 100%; 30 of 30, 18 of 20 | same | Met |
| Own checks: targets, bumps, scan flush, reset, views | pass, each failing on its planted fault | all pass | banned cells, decompositions, kit update, views: all pass | Met |

The worst setup path of both levels in R8, from the input `sh_rsp_ready`
to the enables of the result queue's clock gates, read +23.5 ps in the
frozen design of R11 and +18.2 ps in its ECO, since hold repair no longer
puts its delay on that input's stem (record T15). The integration notes
list each input that reaches a gate enable with its slack.

The project's clock report (`make clock-report`) gives the trees as built,
on placement estimates, in runs R9c, R11 and R12 (the same report):

| Clock | Corner | Free registers, mean | Gated registers, mean | Spread of all | Clock-pin slew at TT |
|---|---|---|---|---|---|
| `clk` | SS | 440.5 ps | 461.9 ps | 116.7 ps | 162.9 ps |
| `clk` | FF | 265.4 ps | 283.1 ps | 66.9 ps | |
| `ctrl_clk` | SS | 455.6 ps | 454.3 ps | 18.4 ps | 31.7 ps |
| `ctrl_clk` | FF | 261.3 ps | 256.0 ps | 11.1 ps | |

The 162.9 ps of `clk` is one register, `tags_miss_rst_n`, that the tree
builder hung on a trunk net. The same report counted 79 port registers
over the band at SS, up to 74.1 ps early (8 in R8). The repair after
routing mends both: it gives that register a buffer of its own and
delays the port registers (159 buffers in R11, 158 in R9c), and the
sign-off of R12 read 40.0 ps and 37.7 ps on the routed layout.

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
release 1.2 (commit 09361e0), in which one `make signoff` built and signed
off all three levels side by side and `signoff run --release` passed for
each; the power grid stage in about two minutes (record T17); CI in two
lanes with every level's early sign-off;
the hand-off views of both levels, each checked against the database and
flat timing, and the ECO's committed in `handoff/` from R11; the project's
own checks, each seen to fail on a planted fault.

Open:

- The detailed placer's mirroring at the end of the tree's repair does not
  repeat from run to run at a fixed thread count (runs R9a, R10 and R11
  gave three results, and R12 gave R9a's again), so a rebuild of one
  commit gives timing figures of its own, close to each other but not
  equal. Its cause inside the placer
  was not looked for. The ECO's timing models and constraints are
  therefore not compared by `[[rebuilt]]` (integration notes, section
  7.6).
- `signoff run` refuses `--record` and `--release` together, so a release
  is a recording `make signoff` and then `make signoff-release`, as R12
  ran.
- The tree builder hangs `tags_miss_rst_n` on a trunk net and left 79 port
  registers outside their band in R9 and R11 (8 in R8). The repair after
  routing mends both, with 159 clock buffers in R11, and release 1.1's
  tree stage itself does not. B's tree stage does (review case R25).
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

## Derivative B

Derivative B (`velella_tex_b`) is the same block, bit for bit at its ports,
built again from its RTL on the updated kit from synthesis on, in an
outline of its own. Its top module stays `velella_tex` with `DECODE_LANES`
at 4. Its changed modules lie under `rtl/b/` with the 1.1 module names and
are named only in `design_b.json`, and `VARIANT=b` selects its settings
(`flow/settings_b.tcl`), its build folder `build/velella_tex_b` and its
sign-off configuration `signoff/velella_tex_b.toml`. A synthesis of release
1.1 from this tree gives 1.1's netlist byte for byte (SHA-256
`ad6d275d368fe137983b5528af03b689bb8d05c2b0395bedb0ef1134f19a398b`, as run
R11's).

**Derivative B is signed off in release 1.2.** Run R12, the release run
on commit 09361e0, rebuilt run B04's layout byte for byte at every stage
and gave SIGNOFF PASS for `velella_tex_b` with 29 checks passed, its
die-area goal and all five committed hand-off views included, and
`signoff run signoff/velella_tex_b.toml --release` gave SIGNOFF PASS with
30 checks passed. B's VSS bumps keep their own offsets, since none of
three grids tried for the chip's one bump pattern closed (record T18).

![Routed layout of run B04, derivative B, which run R12 rebuilt byte for byte, standard cells coloured by unit as above: decoder red, filter green, sector tags blue, metadata cache orange, address generator purple, register file cyan, result queue magenta, L2 port lime, pending FIFO pink, macros lilac](runs/b_routed.png)

### B's RTL freeze

**B's RTL is frozen at commit 4764b33**, the RTL of runs B02 to B04 (last
RTL change 19d2063). Its outline is **155.844 um wide and 202.500 um tall,
31,558.4 um2**, sized from B02's netlist after buffer removal at 53.04%
utilization and an aspect of 1.2994. The chip's VSS bumps land 6.336 um
west and 6 um south of release 1.1's on B, at (45.564, 44.0) um, and the
VDD bumps where 1.1's do (record B02, section 7). A later change to
`rtl/b/` needs a reason from a report, a review case or a failing test.

### B's targets and results

The table gives B's figures from run R12, the release run on commit
09361e0, unless a row names another run. R12 wrote the bytes of runs B02
and B04 at every stage and in every view (record B02, section 6, and
record R12, section 4), so B02's placement figures are R12's too.

| Target | Limit | B, run R12 | State |
|---|---|---|---|
| Die area | 31,525 to 31,595 um2, the goal set at B's RTL freeze | 31,558.4 um2, 155.844 x 202.500 um (1.1: 34,565 um2) | Met |
| Utilization and aspect at floorplan | 53%, 1.3:1 | 53.04%, 1.2994 | Met |
| Setup at SS, placed, ideal clocks | WNS within about 45 ps | -5.1 ps, TNS -88.5 ps (B02) | Met |
| Setup at SS, sign-off | 0 ps | +6.4 ps, TNS 0 | Met |
| Hold, sign-off, both modes | 0 ps | +7.8 ps at FF | Met |
| Slew, capacitance, fanout | Liberty and SDC limits | pass | Met |
| Clock-pin slew at TT | at most 60 ps | 43.9 ps | Met |
| Port registers' clock arrival | within 45.45 ps of the mean | 33.6 ps; 0 over the band after the tree and after routing | Met |
| Static IR drop | 3% per rail | VDD 2.30%, VSS 2.09% at B's own VSS bump offsets; 3.54% on VSS at 1.1's offsets (B02); 2.02% and 1.92% with M8 bars at the chip's pattern, whose full pass B05 failed DRC (record T18) | Met at B's own bump offsets |
| DRC, routing, LVS | clean | 0 violations in the 68 windows drawn; 0 router violations; LVS passes | Met |
| Equivalence, gate simulation, crossings, structure | pass | pass | Met |
| Banned cells | none | 0 in every netlist of B | Met |
| Cells | about 50,000 planned | 68,049 synthesized, 61,313 after buffer removal, 74,870 placed and routed | Over the estimate |
| Cell area | recorded | 12,188 um2 (1.1: 13,837 um2) | Recorded |
| SLVT share | at most 25% of cells | 9.4% | Met |
| Power at the workload (TT) | recorded | 91.2 mW (1.1: 92.8 mW) | Recorded |
| Hit samples per cycle x decoder cycles per pass | at least 2 | 1.0002 x 2 = 2.0004 | Met |
| Hit latency | at most 15 cycles; 15 + 2 (n - 1) for n passes | 15; 17 to 29 for 2 to 8 passes | Met |
| Bench, coverage, mutants on `design_b.json` | all runs; 90% lines and branches; 26 of 30, 14 of 20 | 16 of 16; 100% and 100%; 29 of 30, 18 of 20 | Met |
| Own checks: targets, bumps, reset, scan flush, banned cells, views | pass, each failing on its planted fault | all pass | Met |
| Committed hand-off views rebuilt equal | equal | 5 of 5 (`[[rebuilt]]`): abstract, both timing models, both mode constraints; all nine views have B04's digests | Met |
| Sign-off | SIGNOFF PASS | R12: SIGNOFF PASS, 29 checks passed, recorded; `--release`: SIGNOFF PASS, 30 checks passed | Met |

### What B changed, and what it saved

Each change answers a cause that a report measured (record S02):

| Change | Cause measured | Saved |
|---|---|---|
| Filter computes one pixel per decoder cycle at 4 lanes, the pixel selected in the decoder's base-add cycle | Filter of 15,097 cells built for two pixels a cycle (R11) | 7,476 cells |
| Leaner shift windows, one-hot bank | Decoder's 16 shifters, about 800 cells each (R11) | 529 cells |
| Wait FIFO carries block coordinates | 2,304 wait FIFO flops (S01) | 953 cells, 384 flops |
| Synthesis buffers removed before the floorplan | 6,736 buffers (B02) | none placed: the timing-driven placement buffers again (record B01) |
| Hold repair with the kit's delay cells at a 10 ps margin | 5,557 hold buffers in R11's tree repair | 1,819 delay cells in B02 |
| Tree aims port registers 20 ps inside their band, trunk registers buffered | 79 port registers repaired after routing in R11 | 36 buffers at the tree, none after routing |

B is 68,049 synthesized cells and 74,870 placed, against release 1.1's
76,842 and 90,616. It stays above the estimate of 45,000 to 55,000. The
decoder's 16 shifters (about 760 cells each without a 2:1 mux cell), the
sector tags' 4,383 flops of line state and tags, the metadata cache's
16-entry wait FIFO and the register file's shadow and active descriptors
are function, and record S02 gives the limit of each unit.

### Flow changes for B and release 1.1

The scripts that both levels read changed for B. `flow/settings.tcl` and
`flow/settings_backend.tcl` source B's settings. The floorplan (buffer
removal and outline sizing), detailed placement (buffer chains), tree
(port band), tree repair (mirroring session) and hold repair (delay cells)
gained steps that only B's settings switch on. The extraction rules come
from a setting, and the GDS and SPEF writers lost their time stamps. Release 1.1's synthesis and
floorplan come out byte for byte as before, but the content stamps of its
later stages changed, so the 1.1 levels are rebuilt and signed off again
in the release run that carries these scripts.

### B's eighths bound

B's shifters take the bank of each field from `header_eighths`, the eighths
count of cycle 9 in `rtl/b/vtex_decoder.sv`. For a compressed sector it is
bits 6:3 of the residual start in 16-bit steps (0, 2, 5 or 11, by the
metadata code and the sector index) plus the widths of every header before
it, and for a raw sector it is the texel's bank. It therefore depends on the
3-bit widths of headers 0 to 14, the code and the sector index, and on no
descriptor or register field. The count reaches 14 only at header 15 of a
code 0 sector whose widths before it sum to at least 101. Such a sector
breaks the encoder's rule, but the decoder must still decode it.

`make check-shift-bound` proves two properties with SymbiYosys on the RTL
that the design files name. The first binds an assertion that no count
exceeds 14 into B's decoder, with its clock gates modelled from the kit's
Liberty, and proves it by PDR for any input sequence from the first reset
edge on. The second cuts release 1.1's decoder and B's at the count, at the
fine offset and at the cycle 10 registers that both have, and proves that
their shifters give the same 16 fields at every count up to 14. At a count
of 15 with a carry, release 1.1's four-bit bank sum wraps to bank 0 while
B selects no bank. `make check-shift-bound-selftest` runs the two proofs with
limits of 13 and 15, and each must fail with its counterexample: header 15
at 14 eighths, and a field that reads a header at a count of 15 with a
carry.

### B: closed and open

Closed: B's RTL with the three changes above, frozen at 4764b33; the locked
bench on `design_b.json` with every run passing, full line and branch
coverage and the mutant bars, in CI beside 1.1's test command; the four-state
reset check of B in CI; equivalence and gate simulation on B's netlists;
B's flow to GDS on the updated kit with no banned cell, the tree aimed at
the port registers' band, hold repair with delay cells, and a mirroring
that repeats, shown by runs B02, B03 and B04; the first full pass with its
clock report, own checks and views; B's sign-off at its freeze, SIGNOFF
PASS in run B04, and in release 1.2's run R12 with its outline goal and
all five committed hand-off views compared; B's hand-off views in
`handoff/velella_tex_b/`, with the digest of every view; the proofs of `make check-shift-bound` that no header
of B's decoder passes 14 eighths after a reset and that B's shifters
give release 1.1's fields at every count up to 14 (B's eighths bound,
above).

Open:

- B's VSS bumps sit 6.3 um west and 6 um south of where release 1.1's
  pattern would put them, so the chip's bump map must carry B's own
  pattern. Record T18 tried three ways to share 1.1's pattern. A common
  shift alone passes only inside a 56 nm window. M8 bars over the narrow
  macros held both rails near 2% on B04's layout, but run B05, B built
  with them, broke M8.S.1 at four places over the tag RAMs, so they are
  not in the flow. Bars that merge with or keep 40 nm from their own net's
  M8 shapes are the next step.
- B stays above the estimate of 45,000 to 55,000 cells, at 74,870 placed.
  Removing the synthesis buffers saves no placed cell, since the
  timing-driven global placement buffers the netlist again (record B01),
  and keeping its changes out cost more cells and 36 ps (record B02).
- Three mutants survive on B, within the bars: the decoder's power-saving
  enable `offset_sector_load` (as in release 1.1), the metadata RAM's read
  enable with an empty pass, and `shift_bank[48]`, a select flop of header
  12 whose stuck-at-0 changes nothing. A cover run outside the repository
  set it with a code 1 or 2 pass of small widths, but header 12 is read
  only in code 0 passes, whose count is at least 1, so its value is never
  used. The testbench is
  locked, so no test was added.
- Release 1.1's flow keeps the mirroring that does not repeat, since the
  session of B's flow mirrors other cells than R11. In R12 it mirrored the
  cells of runs R9a and R9c.
- B's cell is `velella_tex` in every view, as the ECO's is, so one chip
  netlist holds either level but not both (integration notes, section 9.6).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `velella_tex` |
| `rtl/b/` | Derivative B's own copies of the package, decoder, filter and metadata cache, named in `design_b.json` |
| `macros/` | Behavioural models of the four SRAM macros, for simulation |
| `tb/` | Self-checking top-level testbench, twelve runs |
| `checks/` | Four-state reset and scan flush simulations, proofs of the decoder's eighths bound |
| `model/` | Python reference model, case generator and two Murphi models |
| `tests/` | Model tests and generated cases |
| `sdc/` | Constraints by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the target checks and the kit update |
| `eco/` | Kit-update ECO: decomposition table, its check and the ECO stages |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `handoff/` | Committed hand-off views of the ECO and of B, each with the note of the run that wrote them |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Run table, run records, layout picture and report excerpts |

## Tools

The project needs the installed `signoff` command, which is its sign-off;
only `SIGNOFF PASS` counts as signed off. It also needs Yosys with
`read_slang`, SymbiYosys with Yices, OpenROAD, KLayout, Verilator, Icarus
Verilog, Python 3 with pytest, and the ASAP7 kit as installed with
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). `make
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
view-list` writes every view of the three levels with its size and SHA-256 to
`build/view_list.rst`, and fails when one is missing. The GDS and the SPEF
are written without time stamps, so a view's digest repeats when its
database does. `make eco` runs the
kit-update ECO on the frozen database and `make signoff-eco` its sign-off and checks. With
`FROZEN_AS_BUILT=1` they take the frozen final database as it stands and
rebuild no frozen stage. `make signoff-frozen`
runs the frozen design's side alone. `make signoff` builds and signs off
all three levels from whatever is missing (`flow/signoff_levels.sh`). The
frozen design and B build side by side from the start, at eight threads
each (`THREADS_FROZEN`, `THREADS_B`); once the frozen GDS is written, the
frozen design's sign-off, own checks and views run beside the ECO, its
sign-off, checks and views. B's side runs its sign-off, own checks and
views. Each side logs to `build/logs`, and any failed step fails the
target. `SIGNOFF_ARGS=--record` renews all three rows of
`runs/signoff.csv`. A release is that recording `make signoff` in a clean
clone, then `make signoff-release`, which runs `signoff run
signoff/NAME.toml --release` for each level into
`build/signoff/release_NAME`, the ECO's and B's side by side and the frozen
design's after them, since three at once ran out of memory; the command
refuses `--record` and `--release` together. `make
picture` draws the final layout with cells coloured by unit, and `make
clock-report` reports the clock trees.
`make ci-flow` runs the flow through global placement and scan stitching with
the target checks, and `make signoff-early` holds the placed database to the
constraints and taps. `bash .ci/run` runs what CI runs.

Derivative B is built by the same targets with `VARIANT=b`, as in `make
VARIANT=b place`. It reads `design_b.json`, builds in `build/velella_tex_b`
on the updated kit's copies in `build/kit_eco`, and takes its own settings
from `flow/settings_b.tcl`, which removes the synthesis buffers before the
floorplan and holds B's outline and bump offsets. `check-targets`, `bumps`,
`check-bumps`, `check-reset-x`, `check-scan-flush`, `signoff-function` and
`signoff-early` then use B's design file and configuration
`signoff/velella_tex_b.toml`, and `make VARIANT=b check-banned-b` holds
every netlist of B to the kit update's ban. `make VARIANT=b gds` builds B
to GDS, and `make VARIANT=b signoff-frozen` runs B's sign-off into
`build/signoff/b` with its clock report, own checks and views. `make handoff-b RUN=B04` copies B's abstract, timing models and mode
constraints into `handoff/velella_tex_b/` with a note that lists the
digest of every view of B, the uncommitted GDS, netlist and SPEF included
(`HANDOFF_SOURCE=` and `HANDOFF_CLONE=` may name another clone's build). B
has no ECO level. The test command of B is `make VARIANT=b signoff-function`,
which CI runs beside release 1.1's.

## Continuous integration

CI runs `bash .ci/run` on every landing, on a clean checkout with an empty
home folder. It copies both kits first and then runs two lanes side by side,
each pinned to cores of its own. Every step writes its own log,
`build/ci/NAME.log`, and every `signoff run` its own `--out` folder. A step
that fails fails the run, and the steps that need a failed flow are counted
as failed and not run. The run ends with the last lines of each failed
step's log and a table of every step with its result and wall time.

The two lanes are listed below.

| Lane | Cores, flow threads | Steps in order |
|---|---|---|
| Release 1.1 | 0 to 7, `THREADS=8` | `make ci-flow`, then side by side `make signoff-early`, `make signoff-early-eco`, and `check-targets` with its self-test on the stitched database |
| Function and derivative B | 8 to 14, `THREADS=7` | model tests, the four-state reset check and its self-test, the kit update's self-test, the decomposition check and its self-test, the eighths-bound proofs of B's decoder and their self-test; `make signoff-function`, then `make VARIANT=b signoff-function`; B's four-state reset check and its self-test; `make VARIANT=b ci-flow`, then side by side `make VARIANT=b signoff-early`, and B's `check-targets` with its self-test on B's stitched database |

`signoff run` starts as many compilers, simulations and proofs at once as its
process may use cores. A watched run of `make signoff-function` had 15 proofs
running at once on the whole machine, and 10 when it was held to 10 cores.
The pinning keeps these bursts inside their lane, and the two function
checks run one after the other for the same reason. The early sign-off of the
ECO level, `make signoff-early-eco`, judges `signoff/velella_tex_eco.toml`
with the updated kit's corners on the frozen design's stitched database,
into `build/signoff/eco_early`, since the ECO itself starts from the routed
database. The steps after a flow are given `-o` with the stitched database,
so that they rebuild nothing and leave the stage stamps alone while other
steps read the same build folder.

A clean run of commit 2ba902f passed all 22 steps in 24 min 34 s, beside
a B build on the same machine (record T19). Release 1.1's lane set that
time, with 22 min 27 s for its flow to placement, most of it global
placement on one thread; the other lane ended after about 20 minutes. The
first dry run of the two lanes, on commit b66ae57 before the faster grid
stage of record T17, took 38 min 10 s. A clean run of commit 44389a8,
whose CI files equal the landing commit's, ran alone on the machine and
passed all 22 steps in 26 min 11 s, with 23 min 44 s for release 1.1's
flow to placement (record T19, section 3).
