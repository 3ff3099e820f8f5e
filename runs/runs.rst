.. ============================================================================
.. runs.rst    Table of flow runs
.. ============================================================================

==========
Flow runs
==========

Each run that decided something is listed below with its record. Timing is at
SS with ideal clocks. DRC is not counted before routing.

=====  ========================  ==============  =======  =======  ======  ========  =====  ===========
Run    Commit                    Stage reached   WNS ps   TNS ns   Hold    Overflow  DRC    Area um2
=====  ========================  ==============  =======  =======  ======  ========  =====  ===========
S01    eadfe83 and working tree  Synthesis       n/a      n/a      n/a     n/a       n/a    11,340
P01    8ba0bdd and working tree  Placement       -353.6   -307.5   +8.8    not run   n/a    12,476
P02    7920adf                   Placement       -68.4    -4.7     +7.2    0         n/a    12,785
T01    7920adf, flow 6bb2c7c     Global route    -176.1   -37.9    -79.5   0         n/a    n/a
R1     cce0e4b, flow 353d6af     Placement       -43.7    -2.2     +7.8    0         n/a    12,885
R1     cce0e4b, flow 353d6af     Sign-off        -380.4   -59.3    -10.4   0         0      14,244
R2     6a78877, flow 353d6af     Tree repair     -117.3   -52.0    -15.4   n/a       n/a    n/a
R2     6a78877, flow 353d6af     Sign-off        -353.1   -71.8    -11.2   0         0      14,313
R3     6a78877, flow a304973     Tree repair     -121.8   -46.4    -4.8    n/a       n/a    n/a
R3     6a78877, flow a304973     Global route    -178.5   -66.4    -65.3   0         n/a    n/a
R3     6a78877, flow a304973     Sign-off        -150.2   -49.7    -85.1   0         1,022  14,137
R4     6a78877, flow 16c0849     Sign-off        -181.1   -54.2    -89.9   0         0      14,164
R5a    6a78877, flow 58eefa8     Tree repair     -120.1   -52.8    -1.9    n/a       n/a    n/a
R5b    6a78877, flow 47c61f7     Placement       -55.6    -6.7     n/a     0         n/a    n/a
R5b    6a78877, flow 47c61f7     Tree repair     -94.2    -27.8    -19.2   n/a       n/a    n/a
R5b    6a78877, flow 47c61f7     Global route    -197.2   -41.3    +7.5    0         n/a    n/a
R5b    6a78877, flow 47c61f7     Sign-off        -85.2    -9.2     +3.8    0         0      14,170
R6     6a78877, flow 9a329e3     Placement       -49.9    -17.2    +25.0   n/a       n/a    n/a
R6     6a78877, flow 9a329e3     Tree repair     -120.1   -52.8    -1.9    n/a       n/a    n/a
R6     6a78877, flow 9a329e3     Global route    -257.0   -57.6    +12.0   0         n/a    n/a
R6     6a78877, flow 9a329e3     Sign-off        -99.1    -21.1    +5.9    0         250    14,290
R7     6a78877, flow a3ebf30     Placement       -24.5    -0.2     n/a     n/a       n/a    n/a
R7     6a78877, flow a3ebf30     Tree repair     -65.9    -14.8    +6.4    n/a       n/a    n/a
R7     6a78877, flow a3ebf30     Global route    -13.2    -0.1     +2.9    0         n/a    n/a
R7b    6a78877, flow 4622415     Sign-off        +3.0     0.0      +2.8    0         0      13,846
R7c    6a78877, flow 1fc4b4c     Sign-off        +3.4     0.0      +2.3    0         0      13,852
R7d    6a78877, flow e9ba3ae     ECO sign-off    -0.4     0.0      +3.9    n/a       0      13,858
R8     6a78877, flow e9ba3ae     Global route    -13.2    -0.1     +2.9    0         n/a    n/a
R8     6a78877, flow e9ba3ae     Sign-off        +4.0     0.0      +5.3    0         0      13,851
R8     6a78877, flow e9ba3ae     ECO sign-off    -0.3     0.0      +5.8    n/a       0      13,857
R9     6a78877, flow 6c5dcf0     Placement       -3.0     -0.1     n/a     n/a       n/a    n/a
R9     6a78877, flow 6c5dcf0     Global route    -19.5    -0.1     +14.9   0         n/a    n/a
R9a    6a78877, flow 6c5dcf0     Sign-off        +11.1    0.0      +6.8    0         0      13,827
R9b    6a78877, flow 7d8fff7     Sign-off        +11.1    0.0      +6.8    0         0      13,838
R9c    6a78877, flow f4ae95e     Sign-off        +11.1    0.0      +6.8    0         0      13,838
R9c    6a78877, flow f4ae95e     ECO sign-off    +10.3    0.0      +7.5    n/a       0      13,848
R10    6a78877, flow 919184e     Tree repair     -65.9    -6.4     -1.2    n/a       n/a    n/a
R11    6a78877, flow 63d0b6b     Global route    -19.9    -0.1     +14.9   0         n/a    n/a
R11    6a78877, flow 63d0b6b     Sign-off        +10.0    0.0      +5.9    0         0      13,837
R11    6a78877, flow 63d0b6b     ECO sign-off    +10.6    0.0      +7.4    n/a       0      13,847
R12    6a78877, flow 09361e0     Sign-off        +11.1    0.0      +6.8    0         0      13,838
R12    6a78877, flow 09361e0     ECO sign-off    +10.3    0.0      +7.5    n/a       0      13,848
R13    6a78877, flow 99b6da5     Sign-off        +11.1    0.0      +6.8    0         0      13,838
R13    99b6da5                   ECO sign-off    +10.8    0.0      +6.0    n/a       0      13,849
T14    6a78877, flow e9ba3ae     n/a             +4.5     0.0      +5.5    n/a       n/a    n/a
T15    6a78877, flow 7b6837d     ECO sign-off    +8.1     0.0      +5.7    n/a       n/a    n/a
T16    6a78877, flow 8b27cb1     Tree repair     -65.9    -6.4     -1.2    n/a       n/a    n/a
T17    9489fb1                   Power grid      n/a      n/a      n/a     n/a       n/a    n/a
T19    2ba902f, 44389a8          CI              n/a      n/a      n/a     n/a       n/a    n/a
=====  ========================  ==============  =======  =======  ======  ========  =====  ===========

Derivative B's runs are listed apart, since they build another RTL on the
updated kit into an outline of their own.

=====  ========================  ==============  =======  =======  ======  ========  =====  ===========
Run    Commit                    Stage reached   WNS ps   TNS ns   Hold    Overflow  DRC    Area um2
=====  ========================  ==============  =======  =======  ======  ========  =====  ===========
B01    df7f956, 1.1's RTL        Placement       -5.8     -0.1     +26.3   0         n/a    12,489
S02    383adea                   Synthesis       n/a      n/a      n/a     n/a       n/a    9,822
B02    383adea                   Placement       -5.1     -0.1     +25.5   0         n/a    11,317
B02    383adea                   Tree repair     -73.0    -8.6     -8.4    n/a       n/a    n/a
B02    383adea                   Global route    -19.5    -0.3     +10.0   0         n/a    n/a
B02    383adea                   Sign-off        +6.4     0.0      +7.8    0         0      12,188
B03    383adea                   Views           +6.4     0.0      +7.8    0         n/a    12,188
B04    f565e0a                   Sign-off        +6.4     0.0      +7.8    0         0      12,188
T18    c140023, trials on B04    Power grid      n/a      n/a      n/a     n/a       n/a    n/a
B05    db5c8a9                   Sign-off        +6.4     0.0      +7.9    0         4      12,188
R12    09361e0                   Sign-off        +6.4     0.0      +7.8    0         0      12,188
T20    09361e0, R12's layout     Power           n/a      n/a      n/a     n/a       n/a    n/a
T21    941c492, on R12's layout  Power grid      n/a      n/a      n/a     n/a       0      n/a
T22    f2559ba, trials on R12    Placement       -7.8     -0.05    n/a     n/a       n/a    11,159
T23    c0f4f4f, on R12's place   Tree repair     -50.4    -5.0     -7.6    n/a       n/a    n/a
B06    c0f4f4f                   Sign-off        +6.3     0.0      +6.8    0         0      11,763
B07    34592c7                   Sign-off        +6.4     0.0      +5.2    0         0      11,565
B08    15ca67e                   Sign-off        +3.4     0.0      +3.8    0         0      11,588
B09    85be234                   Sign-off        -0.5     0.0      -20.0   0         0      11,693
B10    264f5d5                   Sign-off        -8.5     -0.03    -7.0    0         0      11,691
T24    on B10's layout           Trial ECO       +0.9     0.0      +0.4    n/a       n/a    n/a
B11    dd8e614, B10's finish     Sign-off        +5.4     0.0      +2.2    0         0      11,694
B12    5417cf5, B10's finish     Sign-off        +5.1     0.0      +6.8    0         0      11,694
=====  ========================  ==============  =======  =======  ======  ========  =====  ===========

B01 tried B's flow through placement with release 1.1's RTL under
``rtl/b/``. S02 is B's synthesis by unit. B02 is B's first full pass, and
B03 built the same commit in a second clone at the same time to test that
the flow repeats, and wrote B02's bytes at every stage and in every view,
so its figures are B02's. B04 is the build and sign-off of B's RTL freeze, whose
stages wrote B02's bytes and whose sign-off passed with B's VSS bump
offsets (record B02, section 9). T18 judged the chip's one bump pattern on
copies of B04's layout with the IR check alone, and built B's power grid
with M8 bars over the narrow macros. B05 built B with those bars to GDS and
sign-off, which failed DRC at four M8 spacings (record T18, section 4), so
the bars left the flow again. R12's row is B's level of the release run of
release 1.2. T20 split the power of R12's B at the workload by group, unit
and the stage that added each cell, and ran no stage. T21 corrected the
bars to keep the deck's M8 and V8 rules, added their check to the power
grid stage, and judged them on copies of R12's layout with the DRC and IR
checks alone, whose DRC count its row gives. T22 ran B's placement stages
again from R12's scan database and judged the placement buffers at
detailed placement, where B now removes the trees of small nets and
repairs them with small buffers. T23 judged B's clock tree under the gates
on R12's placed database through the tree's repair; its row is the trial
that went into the flow. B06 to B08 are the full passes of B's power and
cell recovery (record B06), each of which failed the ``rebuilt`` and
``record`` checks, as a pass that changes B must until its views are
committed and a release run records it; B06 and B07 also failed the
clock-pin slew limit at TT. B09 and B10 are B's passes with the pending
FIFO repaired and ``scan_en`` timed in mode ``shift`` (record R13): B09
missed hold on the ``scan_en`` paths, and B10, whose flow repairs them,
missed setup at SS and hold on a bank macro's data inputs at FF. T24
tried an ECO of those last paths on a copy of B10's layout, timed with the
sign-off's parasitics; its row gives the sign-off's slack on the trial.
B11 and B12 make that round a stage of B's build after the flow's finish
(``make VARIANT=b paths``, record B12), which takes B10's databases up to
the finish as built, since the flow's stages had not changed. B11 signed
off with +2.2 ps of hold at FF on a port path that its Vt swaps had
sped up, and B12, which mends hold again after the swaps, is B's layout
of record.

Area is standard-cell area without the 6,999 um2 of macros. Up to placement,
timing uses ideal clocks; from the clock tree on it uses propagated clocks,
and the sign-off row gives the sign-off's own figures on extracted
parasitics (setup at SS, hold at FF), with DRC as its deck judged it. Each
run has a record of its own name: S01, first synthesis and lane count; P01,
first placement at SS; P02, placement with timing repair; T01, trial of the
back-end stages on P02 (stopped in the global route stage's hold repair, its
figures before that repair); R1, first full pass to GDS and sign-off; R2, the
clock-gate enable changes through the back end and sign-off; R3, the power
grid rework and the first clean ``make signoff``, whose DRC count is the
deck's markers on the macro stacks (router violations 0); R4, the clean build
with the stack fix; R5a and R5b, clean builds with the new clock trees, the
calibrated wire estimate and the Vt swap after routing, R5a with the denser
grid (stopped in global route) and R5b with R4's grid; R6, the release run
of both levels on the denser grid, whose DRC count is the markers of two
grid rules in the windows drawn (router violations 0); R7, the frozen design
with timing-driven placement, in three parts, of which R7c's sign-off gave
SIGNOFF PASS; R7d, the ECO of R7c's layout; R8, the clean build and
sign-off of both levels (record R8), SIGNOFF PASS for the frozen design and
SIGNOFF OPEN for the ECO; R9, the clean build with repeating synthesis, in
three parts: R9a failed port skew, R9b passed after the repair after
routing was changed and rerun from that stage, and R9c reran it with the
ECO's frozen cells held at their origins, on the same frozen layout; R10,
a clean build of 919184e, stopped in global route once its tree's repair
had mirrored other cells than R9's (record R11); R11, the release run of
release 1.1, a clean build of 63d0b6b with SIGNOFF PASS for both levels
(record R11); R12, the release run of release 1.2, a clean build of
09361e0 with SIGNOFF PASS for all three levels, whose frozen design and
ECO repeat R9c's figures and whose B repeats B04's bytes (record R12); R13,
the rebuild of the frozen design, whose figures repeat R12's, and the ECO
that carries the pending FIFO repairs and times ``scan_en`` in mode
``shift``, both with SIGNOFF PASS (record R13). The
trials T02 to T05
ran on R4's databases: clock trees, grid designs, setup paths with the Vt
swap, and repair with rerouting. T06 to T08 ran on R5b's: the repair after
routing, the kit-update ECO and the hand-off views. T09 to T11 ran on R6's:
setup repair with buffering after routing, placement of the metadata
cache's paths, and the DRC of the denser grid. T12 ran on R6's and R7's:
detoured nets, trunk registers and port registers in the repair after
routing. T13 ran on R6's ECO: its slew and clock-pin slew. T14 compared
the flow's timing with the sign-off's, endpoint by endpoint, on the routed
layouts of R7c and R8 and on their ECOs, and ran no stage. Its row gives
the flow's own figures on R8's frozen layout, where the sign-off read +4.0
and +5.3 ps. T15 ran the new repair after the ECO's reroute on R8's routed
ECO, with the sign-off's timing groups alone, and the hold repair off the
clock-gate enables on R7c's tree database. T16 ran the tree's repair
again from R11's tree database, found that its mirroring repeats only from
a freshly read database, tried it in a session of its own, and wrote the
GDS and the SPEF without time stamps. Its row gives the flow's own figures
after the stage, equal in every run of the trial and in R11. T17 timed the
power-grid stage of both levels, from taps databases equal to R11's and
B04's, and ran no later stage. T19 is a clean run of CI in its two lanes.

RTL freeze
==========

The RTL is frozen at commit 6a78877. Runs R1 and R2 took it through the whole
flow and sign-off, and their remaining misses lie in routing, repair and the
power grid, not in logic depth: R1's placed setup at SS was -43.7 ps with
ideal clocks. Coverage of the testbench (100% of lines and branches at the
freeze) runs in CI from here on. A later RTL change needs a reason from a
report, a review finding or a failing test, named in its commit and here.

Layout pictures
===============

``make picture`` draws a final layout with the standard cells coloured by
unit. The committed routed pictures are listed below.

====================  ======================================================
Picture               Layout
====================  ======================================================
``routed.png``        Frozen design of release 1.2, run R12
``b_routed.png``      Derivative B, run B12
====================  ======================================================

The colours are the same in both. The decoder is red, the filter green,
the sector tags blue, the metadata cache orange, the address generator
purple, the register file cyan, the result queue magenta, the L2 port lime,
the pending FIFO pink, the core control yellow and the macros lilac. The
black bands are the rows removed under the M8 power straps.
