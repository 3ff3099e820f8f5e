.. ============================================================================
.. history.rst    Releases, their figures and their open items
.. ============================================================================

==================
Release history
==================

Velella-TEX has had three releases. Each has a release run that built its
levels and ran their sign-offs, and the record of that run gives the run
itself. This file keeps what each release stood at, the full tables of
targets against results, and the items that stayed open.

1. Releases
===========

The releases are listed below with their release runs.

=======  =======  ===========  =====================================
Release  Commit   Release run  Levels signed off
=======  =======  ===========  =====================================
1.0      ff506ab  R6           None, SIGNOFF OPEN at both levels
1.1      63d0b6b  R11          Frozen design and ECO
1.2      09361e0  R12          Frozen design, ECO and derivative B
=======  =======  ===========  =====================================

2. RTL freezes
==============

The frozen design's RTL is frozen at commit 6a78877, the RTL of runs R2 to
R7 and of every later run of the frozen design. A later change to ``rtl/``
needs a reason from a report, a review finding or a failing test, named in
its commit message and in ``runs/``.

B's RTL is frozen at commit 4764b33, the RTL of runs B02 to B04, whose last
RTL change is commit 19d2063. Its outline is 155.844 um wide and 202.500 um
tall (31,558.4 um2), sized from B02's netlist after buffer removal at 53.04%
utilization and an aspect of 1.2994. The chip's VSS bumps land on B at
(45.564, 44.0) um, 6.336 um west and 6 um south of release 1.1's, and the
VDD bumps where release 1.1's do (record B02, section 7). A later change to
``rtl/b/`` needs a reason from a report, a review case or a failing test.

3. Release 1.2
==============

3.1 State
---------

Release 1.2 is commit 09361e0, and all three levels are signed off in it:
the frozen design, its kit-update ECO and derivative B. Run R12 (record
R12) is the release run. It was one ``make signoff SIGNOFF_ARGS=--record``
in a fresh clone of 09361e0, alone on the machine, with the frozen design
and B built side by side at eight threads each and the ECO after the
frozen design, in 3 h 18 min. ``make signoff-release`` then ran the three
release sign-offs on that build. The target ran out of memory, so the same
three commands ran by hand (record R12, section 6).

The commits after 09361e0 add R12's records, excerpts and figures, and
renew ``runs/signoff.csv`` from R12's recording sign-offs. Of the files that
the flow reads they change only the Makefile's ``signoff-release``, which
now runs the release sign-offs in the order that R12 ran them by hand. They
change no committed hand-off view.

The verdicts of R12 are listed below.

- The frozen design ``velella_tex`` gave SIGNOFF PASS with 28 checks passed
  in the recording sign-off and 29 in the release sign-off.
- The kit-update ECO ``velella_tex_eco`` gave SIGNOFF PASS with 30 checks
  passed in the recording sign-off and 31 in the release sign-off. Its
  ``[frozen]`` table was unchanged, no cell was excepted, and release 1.1's
  committed abstract equalled the rebuilt one.
- Derivative B ``velella_tex_b`` gave SIGNOFF PASS with 29 checks passed in
  the recording sign-off and 30 in the release sign-off. Its outline was
  judged against its goal, and all five committed hand-off views equalled
  the rebuilt ones.
- Every own check and every view check passed on every level, and so did
  the view self-test on the frozen design's and B's views.
  ``signoff/pending`` holds no row.

B rebuilt run B04's bytes at every stage and in every view. The frozen
design rebuilt R11's databases up to the clock tree. Its tree repair then
mirrored the cells that runs R9a and R9c mirrored, and its figures equal
R9c's (record R12, section 2). Release 1.1's ECO hand-off views in
``handoff/velella_tex_eco/`` stay as released.

3.2 Frozen design and ECO
-------------------------

The frozen design is the layout that the flow builds from the frozen RTL.
The ECO is that layout after the kit's late update (banned cells replaced,
M1 to M4 capacitance 12% higher), repaired on the new RC and again after its
reroute. Timing figures on paths through the SRAMs rest on their
typical-only views with a 10% derate and are estimates, and so are power
and IR drop.

Every figure in the table comes from run R12 on commit 09361e0 unless it
names another run. R12's stages up to the clock tree wrote the same
databases as R9's and R11's, so its placement figures are R9's too. The
targets and results of both levels are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 18 22 22 8

   * - Target
     - Limit
     - Frozen design, R12
     - ECO, R12
     - State
   * - Die area
     - 34,530 to 34,600 um2
     - 34,565 um2, 163.080 x 211.950 um
     - Same outline, kept
     - Met
   * - Setup at SS, placed, ideal clocks
     - WNS within about 45 ps
     - -3.0 ps, TNS -0.09 ns
     - n/a
     - Met
   * - Setup at SS, sign-off
     - 0 ps
     - +11.1 ps, TNS 0
     - +10.3 ps, TNS 0
     - Met
   * - Hold, sign-off, both modes
     - 0 ps
     - +6.8 ps at FF
     - +7.5 ps at FF
     - Met
   * - Output budgets
     - SDC
     - Pass
     - Pass
     - Met
   * - Slew and capacitance
     - Liberty and SDC limits
     - 0 pins over, worst slew 254.0 ps at SS, capacitance passes
     - 0 pins over, worst slew 263.8 ps at SS, capacitance passes
     - Met
   * - Clock-pin slew at TT
     - At most 60 ps
     - 40.0 ps, 0 of 14,694 pins over
     - 41.6 ps, 0 pins over
     - Met
   * - Port registers' clock arrival
     - Within 45.45 ps of the mean
     - 0 of 676 ``clk`` port registers over, worst 37.7 ps at SS
     - 0 over, worst 35.5 ps at SS
     - Met
   * - Static IR drop
     - 3% per rail
     - VDD 2.67%, VSS 2.37%
     - VDD 2.68%, VSS 2.40%
     - Met
   * - DRC
     - No class beyond a stock block's
     - None in the 75 windows drawn
     - None in the 75 windows drawn
     - Met
   * - Routing, LVS
     - Clean
     - 0 router violations, 0 opens, LVS passes
     - 0 router violations, 0 opens, LVS passes
     - Met
   * - Equivalence, RTL, gate simulation, crossings, structure
     - Pass
     - Pass
     - Pass
     - Met
   * - Frozen design kept by the ECO
     - Ports, pins, pin order, outline, placement
     - n/a
     - 0 changes, no cell excepted
     - Met
   * - Committed hand-off abstract rebuilt equal
     - Equal
     - n/a
     - Equal (``[[rebuilt]]``, 1 of 1, release 1.1's committed abstract).
       The timing models and constraints are not compared, because the
       placer's mirroring does not repeat.
     - Met
   * - Banned cells in the netlist
     - None after the update
     - 164 (the frozen design predates the update)
     - 0 (164 replaced)
     - Met
   * - Power at the workload (TT)
     - Recorded
     - 92.8 mW
     - 93.5 mW
     - Recorded
   * - Cells routed, cell area
     - About 50,000 planned
     - 90,618, 13,838 um2 (76,842 synthesized)
     - 90,855, 13,848 um2
     - Over the estimate
   * - SLVT share
     - At most 25% of cells
     - 10.4%
     - 10.7%
     - Met
   * - Hit samples per cycle x decoder cycles per pass
     - At least 2
     - 1.0002 x 2 = 2.0004
     - Same netlist function
     - Met
   * - Hit latency
     - At most 15 cycles
     - 15 cycles (4 lanes)
     - Same
     - Met
   * - Bench, coverage, mutants
     - All runs, 90% of lines and branches, 85% and 70% caught
     - 16 of 16, 100% and 100%, 30 of 30 and 18 of 20
     - Same
     - Met
   * - Own checks (targets, bumps, scan flush, reset, views)
     - Pass, each failing on its planted fault
     - All pass
     - Banned cells, decompositions, kit update and views all pass
     - Met

The worst setup path of both levels in R8 ran from the input
``sh_rsp_ready`` to the enables of the result queue's clock gates. It read
+23.5 ps in the frozen design of R11 and +18.2 ps in its ECO, since hold
repair no longer puts its delay on that input's stem (record T15). The
integration notes list each input that reaches a gate enable with its
slack (section 4.1).

3.3 Clock trees
---------------

The project's clock report (``make clock-report``) gives the trees as
built, on placement estimates. Runs R9c, R11 and R12 gave the same report,
which is listed below.

==============  ======  ============  ============  ==========  ==========
Clock           Corner  Free          Gated         Spread of   Clock-pin
                        registers,    registers,    all         slew at TT
                        mean          mean
==============  ======  ============  ============  ==========  ==========
``clk``         SS      440.5 ps      461.9 ps      116.7 ps    162.9 ps
``clk``         FF      265.4 ps      283.1 ps      66.9 ps
``ctrl_clk``    SS      455.6 ps      454.3 ps      18.4 ps     31.7 ps
``ctrl_clk``    FF      261.3 ps      256.0 ps      11.1 ps
==============  ======  ============  ============  ==========  ==========

The 162.9 ps of ``clk`` is one register, ``tags_miss_rst_n``, which the tree
builder hung on a trunk net. The same report counted 79 port registers
outside the band at SS, up to 74.1 ps early (8 in R8). The repair after
routing mends both. It gives that register a buffer of its own and delays
the port registers (159 buffers in R11, 158 in R9c), and the sign-off of
R12 read 40.0 ps and 37.7 ps on the routed layout.

3.4 Derivative B
----------------

Derivative B is signed off in release 1.2. Run R12 rebuilt run B04's layout
byte for byte at every stage and gave SIGNOFF PASS for ``velella_tex_b``
with 29 checks passed, its die-area goal and all five committed hand-off
views included. ``signoff run signoff/velella_tex_b.toml --release`` gave
SIGNOFF PASS with 30 checks passed. B's VSS bumps keep their own offsets,
because none of the three grids tried for the chip's one bump pattern
closed (record T18).

Every figure in the table comes from run R12 on commit 09361e0 unless a
row names another run. R12 wrote the bytes of runs B02 and B04 at every
stage and in every view (record B02, section 6, and record R12, section
4), so B02's placement figures are R12's too. B's targets and results are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 24 40 14

   * - Target
     - Limit
     - B, run R12
     - State
   * - Die area
     - 31,525 to 31,595 um2, the goal set at B's RTL freeze
     - 31,558.4 um2, 155.844 x 202.500 um (release 1.1: 34,565 um2)
     - Met
   * - Utilization and aspect at floorplan
     - 53%, 1.3:1
     - 53.04%, 1.2994
     - Met
   * - Setup at SS, placed, ideal clocks
     - WNS within about 45 ps
     - -5.1 ps, TNS -88.5 ps (B02)
     - Met
   * - Setup at SS, sign-off
     - 0 ps
     - +6.4 ps, TNS 0
     - Met
   * - Hold, sign-off, both modes
     - 0 ps
     - +7.8 ps at FF
     - Met
   * - Slew, capacitance, fanout
     - Liberty and SDC limits
     - Pass
     - Met
   * - Clock-pin slew at TT
     - At most 60 ps
     - 43.9 ps
     - Met
   * - Port registers' clock arrival
     - Within 45.45 ps of the mean
     - 33.6 ps, and 0 over the band after the tree and after routing
     - Met
   * - Static IR drop
     - 3% per rail
     - VDD 2.30% and VSS 2.09% at B's own VSS bump offsets. At release
       1.1's offsets VSS read 3.54% (B02). With M8 bars at the chip's
       pattern both rails read 2.02% and 1.92%, but B's full pass with the
       bars (B05) failed DRC (record T18).
     - Met at B's own bump offsets
   * - DRC, routing, LVS
     - Clean
     - 0 violations in the 68 windows drawn, 0 router violations, LVS
       passes
     - Met
   * - Equivalence, gate simulation, crossings, structure
     - Pass
     - Pass
     - Met
   * - Banned cells
     - None
     - 0 in every netlist of B
     - Met
   * - Cells
     - About 50,000 planned
     - 68,049 synthesized, 61,313 after buffer removal, 74,870 placed and
       routed
     - Over the estimate
   * - Cell area
     - Recorded
     - 12,188 um2 (release 1.1: 13,837 um2)
     - Recorded
   * - SLVT share
     - At most 25% of cells
     - 9.4%
     - Met
   * - Power at the workload (TT)
     - Recorded
     - 91.2 mW (release 1.1: 92.8 mW)
     - Recorded
   * - Hit samples per cycle x decoder cycles per pass
     - At least 2
     - 1.0002 x 2 = 2.0004
     - Met
   * - Hit latency
     - At most 15 cycles, and 15 + 2 (n - 1) for n passes
     - 15, and 17 to 29 for 2 to 8 passes
     - Met
   * - Bench, coverage, mutants on ``design_b.json``
     - All runs, 90% of lines and branches, 26 of 30 and 14 of 20
     - 16 of 16, 100% and 100%, 29 of 30 and 18 of 20
     - Met
   * - Own checks (targets, bumps, reset, scan flush, banned cells, views)
     - Pass, each failing on its planted fault
     - All pass
     - Met
   * - Committed hand-off views rebuilt equal
     - Equal
     - 5 of 5 (``[[rebuilt]]``): the abstract, both timing models and both
       mode constraints. All nine views have B04's digests.
     - Met
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS with 29 checks passed, recorded, and with
       ``--release`` SIGNOFF PASS with 30 checks passed
     - Met

3.5 What B changed, and what it saved
-------------------------------------

Each change of B answers a cause that a report measured (record S02). The
changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 36 28

   * - Change
     - Cause measured
     - Saved
   * - The filter computes one pixel per decoder cycle at 4 lanes, the
       pixel selected in the decoder's base-add cycle
     - A filter of 15,097 cells built for two pixels a cycle (R11)
     - 7,476 cells
   * - Leaner shift windows, one-hot bank
     - The decoder's 16 shifters, about 800 cells each (R11)
     - 529 cells
   * - The wait FIFO carries block coordinates
     - 2,304 wait FIFO flops (S01)
     - 953 cells, 384 flops
   * - Synthesis buffers removed before the floorplan
     - 6,736 buffers (B02)
     - None placed, since the timing-driven placement buffers again
       (record B01)
   * - Hold repair with the kit's delay cells at a 10 ps margin
     - 5,557 hold buffers in R11's tree repair
     - 1,819 delay cells in B02
   * - The tree aims the port registers 20 ps inside their band, and trunk
       registers are buffered
     - 79 port registers repaired after routing in R11
     - 36 buffers at the tree, none after routing

B is 68,049 synthesized cells and 74,870 placed, against release 1.1's
76,842 and 90,616. It stays above the estimate of 45,000 to 55,000 cells.
The decoder's 16 shifters (about 760 cells each without a 2:1 mux cell),
the sector tags' 4,383 flops of line state and tags, the metadata cache's
16-entry wait FIFO and the register file's shadow and active descriptors
are function, and record S02 gives the limit of each unit.

3.6 Flow changes for B and release 1.1
--------------------------------------

The scripts that both levels read changed for B. ``flow/settings.tcl`` and
``flow/settings_backend.tcl`` source B's settings. The floorplan (buffer
removal and outline sizing), detailed placement (buffer chains), the tree
(port band), the tree repair (mirroring session) and hold repair (delay
cells) gained steps that only B's settings switch on. The extraction rules
come from a setting, and the GDS and SPEF writers lost their time stamps.
Release 1.1's synthesis and floorplan come out byte for byte as before, but
the content stamps of its later stages changed, so the release 1.1 levels
were rebuilt and signed off again in R12, the release run that carries
these scripts.

3.7 Closed at release 1.2
-------------------------

The work closed at release 1.2 is listed below.

- The specification, interface and integration documents and the design
  review table.
- The reference model and two Murphi models.
- The RTL of every unit at full size with all 12 macros, frozen.
- The testbench with full line and branch coverage, in CI.
- The flow from synthesis to GDS with scan, the power grid, timing-driven
  placement, clock trees with gate copies at their registers, routing on M2
  to M7 with every third M7 track kept free, a Vt swap on extracted
  parasitics after routing and a repair with rerouting after it.
- Synthesis that gives the same netlist on every run, and hold repair kept
  off the clock-gate enables of inputs.
- The frozen design's sign-off, SIGNOFF PASS in runs R8, R9b, R9c and the
  release run R11.
- The kit-update ECO from the frozen database to GDS with no banned cell,
  its repair after its reroute, and its sign-off, SIGNOFF PASS in R9c and
  R11 with no frozen cell moved.
- Release 1.1 (tag ``v1.1``, commit 63d0b6b), with both levels signed off in
  one clean run and ``signoff run --release`` passing for both.
- Release 1.2 (commit 09361e0), in which one ``make signoff`` built and
  signed off all three levels side by side and ``signoff run --release``
  passed for each.
- The power grid stage in about two minutes (record T17).
- CI in two lanes with every level's early sign-off.
- The hand-off views of both levels of release 1.1, each checked against
  the database and flat timing, with the ECO's committed in ``handoff/``
  from R11.
- The project's own checks, each seen to fail on a planted fault.

For derivative B, the closed work is listed below.

- B's RTL with the three changes of section 3.5, frozen at 4764b33.
- The locked testbench on ``design_b.json`` with every run passing, full
  line and branch coverage and the mutant bars, in CI beside release 1.1's
  test command, and the four-state reset check of B in CI.
- Equivalence and gate simulation on B's netlists.
- B's flow to GDS on the updated kit with no banned cell, the tree aimed at
  the port registers' band, hold repair with delay cells, and a mirroring
  that repeats, shown by runs B02, B03 and B04.
- The first full pass with its clock report, own checks and views.
- B's sign-off at its freeze, SIGNOFF PASS in run B04, and in release 1.2's
  run R12 with its outline goal and all five committed hand-off views
  compared.
- B's hand-off views in ``handoff/velella_tex_b/``, with the digest of every
  view.
- The proofs of ``make check-shift-bound`` that no header of B's decoder
  passes 14 eighths after a reset, and that B's shifters give release 1.1's
  fields at every count up to 14 (specification, section 9.4).

3.8 Open at release 1.2
-----------------------

The items of release 1.1's levels that stayed open are listed below.

- The detailed placer's mirroring at the end of the tree's repair does not
  repeat from run to run at a fixed thread count. Runs R9a, R10 and R11
  gave three results, and R12 gave R9a's again, so a rebuild of one commit
  gives timing figures of its own, close to each other but not equal. Its
  cause inside the placer was not looked for. The ECO's timing models and
  constraints are therefore not compared by ``[[rebuilt]]`` (integration
  notes, section 7.6).
- ``signoff run`` refuses ``--record`` and ``--release`` together, so a
  release is a recording ``make signoff`` and then ``make
  signoff-release``, as R12 ran.
- The tree builder hangs ``tags_miss_rst_n`` on a trunk net and left 79 port
  registers outside their band in R9 and R11 (8 in R8). The repair after
  routing mends both, with 159 clock buffers in R11, but release 1.1's tree
  stage itself does not. B's tree stage does (review case R25).
- With both corners in one session, the flow reads port paths up to 1.2 ps
  better than the sign-off, and about 400 register paths through XNOR2x2 up
  to 5.8 ps better on hold at FF, because the FF library has arcs that the
  SS one lacks (record T14). The repair margins cover the first, and every
  path of the second had over 40 ps of slack in R8.
- Two control mutants in the decoder's power-saving enables survive. Each
  changes only loads that are overwritten before any output uses them. The
  sign-off's proof of that times out, and a bench may not reach inside the
  design to check a gate enable, so no test kills them.
- The block is about 77,000 cells against the estimate of 50,000 at 4
  decode lanes (record S01). Hit latency at 4 lanes is exactly the 15-cycle
  limit.
- The synthesis report (``flow/count_cells.py``) still counts the cells
  that the kit update bans. It changes nothing in the netlist.
- CI took 26 min 11 s on the landing content, above its aim of 20 minutes
  (record T19).

The items of derivative B that stayed open are listed below.

- B's VSS bumps sit 6.3 um west and 6 um south of where release 1.1's
  pattern would put them, so the chip's bump map must carry B's own
  pattern. Record T18 tried three ways to share release 1.1's pattern. A
  common shift alone passes only inside a 56 nm window. M8 bars over the
  narrow macros held both rails near 2% on B04's layout, but run B05, B
  built with them, broke M8.S.1 at four places over the tag RAMs, so they
  are not in the flow. Bars that merge with their own net's M8 shapes, or
  keep 40 nm from them, are the next step.
- B stays above the estimate of 45,000 to 55,000 cells, at 74,870 placed.
  Removing the synthesis buffers saves no placed cell, since the
  timing-driven global placement buffers the netlist again (record B01),
  and keeping its changes out cost more cells and 36 ps (record B02).
- Three mutants survive on B, within the bars. They are the decoder's
  power-saving enable ``offset_sector_load`` (as in release 1.1), the
  metadata RAM's read enable with an empty pass, and ``shift_bank[48]``, a
  select flop of header 12 whose stuck-at-0 changes nothing. A cover run
  outside the repository set that flop with a code 1 or 2 pass of small
  widths, but header 12 is read only in code 0 passes, whose count is at
  least 1, so its value is never used. The testbench is locked, so no test
  was added.
- Release 1.1's flow keeps the mirroring that does not repeat, since the
  session of B's flow mirrors other cells than R11. In R12 it mirrored the
  cells of runs R9a and R9c.
- B's cell is ``velella_tex`` in every view, as the ECO's is, so one chip
  netlist holds either level but not both (integration notes, section
  9.6).

3.9 CI times
------------

A clean run of CI on commit 2ba902f passed all 22 steps in 24 min 34 s,
beside a B build on the same machine (record T19). Release 1.1's lane set
that time, with 22 min 27 s for its flow to placement, most of it global
placement on one thread, and the other lane ended after about 20 minutes.
The first dry run of the two lanes, on commit b66ae57 before the faster grid
stage of record T17, took 38 min 10 s. A clean run of commit 44389a8, whose
CI files equal the landing commit's, ran alone on the machine and passed all
22 steps in 26 min 11 s, with 23 min 44 s for release 1.1's flow to
placement (record T19, section 3).

4. Release 1.1
==============

Release 1.1 is commit 63d0b6b, tagged ``v1.1``. The frozen design and the
ECO were signed off in its release run R11 (record R11). Its ECO hand-off
views in ``handoff/velella_tex_eco/`` stay as released. A synthesis of
release 1.1 from the tree that carries B gives release 1.1's netlist byte
for byte, with the SHA-256 digest
``ad6d275d368fe137983b5528af03b689bb8d05c2b0395bedb0ef1134f19a398b`` of
run R11's (record S02, section 1, and record R12, section 2).

5. Release 1.0
==============

Release 1.0 is commit ff506ab, which completed its records. Its tag
``v1.0`` is not in this checkout. The block was not signed off there. Run
R6 (record R6) is the release run, a ``make signoff
SIGNOFF_ARGS=--record`` of commit 9a329e3 that rebuilt the frozen design and
the kit-update ECO to GDS and ran both sign-offs, all own checks and the
hand-off views of both levels in 2 h 50 min at six threads. Recording
sign-offs of the two layouts with the renewed pending list (commits d857224
and f6446ec) gave SIGNOFF OPEN for both levels, with 24 checks passed on
the frozen design and 25 on the ECO.
