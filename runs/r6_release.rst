.. ============================================================================
.. r6_release.rst    Release run of both levels on grid C
.. ============================================================================

==================================================
R6: release run of both levels on power grid C
==================================================

R6 is the release run of version 1.0. It carries the denser power grid C of
trial T03 again (M9 straps 1.8 um wide every 6.336 um on each net, M8 every
10.8 um), the repair after routing of trial T06, the kit-update ECO of trial
T07 and the hand-off views of trial T08, on the frozen RTL of commit 6a78877.

The flow ran from a fresh clone of the grid commit d602e2d at six threads,
from synthesis to the Vt swap after routing. ``make signoff
SIGNOFF_ARGS=--record`` of the release commit 9a329e3 then took the same
build folder on, and its content stamps reran only the stages whose inputs
differ from d602e2d's: the extraction and Vt swap after routing (their
settings file gained the repair's section), the new repair stage, fill and
GDS. It ran the frozen design's sign-off, own checks and views beside the
ECO, its sign-off, checks and views. Before the ECO's sign-off began, the
working tree moved to commit d857224, which changes only the pending list
and the ECO's ``[frozen]`` exceptions (read from this run's placed ECO).
The detailed route was stopped once in its first minute, while two other
routes held the memory, and started again from the global route's database.

1. Frozen design
================

Grid C's run R5a had been stopped in global route after 45 minutes. Here
the stage took 58 minutes, and the detailed route 55 minutes with no
violation. The figures through the stages follow.

=================================  ============  ============
Figure                             R5b           R6
=================================  ============  ============
WNS at detailed placement          -55.6 ps      -49.9 ps
TNS at detailed placement          -6.7 ns       -17.2 ns
WNS after the tree's repair        -94.2 ps      -120.1 ps
WNS after global route             -197.2 ps     -257.0 ps
Worst hold after global route      +7.5 ps       +12.0 ps
WNS routed, before the Vt swap     -246.7 ps     -334.1 ps
WNS after the Vt swap              -85.2 ps      -177.5 ps
WNS after the repair after routing n/a           -99.1 ps
Sign-off setup at SS               -85.2 ps      -99.1 ps
Sign-off setup TNS at SS           -9.16 ns      -21.1 ns
Endpoints missing setup            265           488
Sign-off hold (worst, FF)          +3.8 ps       +5.9 ps
Pins over the slew limit (SS, TT)  119, 2        5, 5
Clock-pin slew at TT               177.6 ps, 20  59.8 ps, 0
Port registers off the mean (SS)   0             3 (46.6 ps)
Static IR drop, VDD and VSS        4.77%, 6.96%  2.70%, 2.63%
DRC rules beyond a stock block's   none          M9.L.1, V1.M1.EN.1
Cells routed, SLVT share           92,448, 19.1% 93,014, 20.4%
Power                              98.7 mW       99.6 mW
=================================  ============  ============

The grid closes the IR drop at sign-off, 2.70% on VDD at the metadata macro
and 2.63% on VSS at the clock port buffer, as T03 had read on R4's
placement. Its 3.9% fewer rows cost setup: the tree's repair ended 26 ps
worse than R5b's, and global route and routing lost more. The Vt swap took
3,238 cells to SLVT (-334.1 to -177.5 ps), and the repair after routing
sized 270 cells and added 416 (slew buffers and 4 hold buffers), rerouting
1,205 nets, three clock nets among them, in 52 minutes:

::

    Figures swapped   slow setup  -177.5 ps   -31.8 ns  hold   24.9 ps  slew  203
    Figures repaired  slow setup   -99.1 ps   -21.1 ns  hold   25.5 ps  slew    5
    Figures repaired  fast setup   160.9 ps     0.0 ns  hold    5.9 ps  slew    5
    Router took 32.8 min, 0 violations

The stage's own figures equal the sign-off's. Clock-pin slew now passes, at
59.8 ps against 60, and slew falls to five pins. Those five read nearly the
same slew at every corner (480, 438 and 423 ps), on the net of one XOR2x2;
their cause was not found in this run.

Three classes are new. The repair rerouted the root net ``clknet_0_clk``
and the trunk ``clknet_3_6_0_clk_regs``, which reached 21 and 36 um beyond
their pins, and three port registers of ``u_l2_port`` now arrive 46.6 ps
from the mean against 45.45. The deck found two rules that R5b's grid did
not break, 84 markers of M9's minimum feature length along one strap and
166 of V1's enclosure by M1 in two columns, in the 75 windows it drew;
trial T11 follows them. Setup misses by 99.1 ps. Its worst paths still end
in the metadata cache, whose line address registers stand 120 to 160 um
away (trials T09 and T10).

The sign-off of ``make signoff`` gave SIGNOFF FAIL with 23 checks passed,
because the pending list still held R5b's IR and clock-slew rows. A
recording sign-off of the same layout with the renewed list gave SIGNOFF
OPEN with 24 checks passed (open: drc, slack, clocks, electrical). Its
excerpt, with the own checks of the run, is ``r6_signoff.txt``. Every own
check passed: the target checks, the feed points, the four-state reset and
scan flush checks with their planted faults, and the views.

2. Kit-update ECO
=================

The ECO stages of trial T07 ran on R6's frozen ``final.odb`` with the
updated kit, at six threads: extraction 2 minutes, replacement and repair 8,
the whole reroute from the guides 62 (0 violations), extraction, Vt swap and
fill 4. The frozen design on the new RC, before any change, read -109.4 ps
by the ECO stage's own extraction (the sign-off did not time it). The 164
banned cells (AOI211x1 and AOI221x1) became 328 allowed cells. The repair
added 303 cells, resized 481 and moved 52 by at most 3.6 um, and 1,469 nets
changed. The ``[frozen]`` exceptions were set from this run's placed ECO
before its sign-off began.

=================================  ==================  ==================
Figure                             Frozen, old RC      ECO, new RC
=================================  ==================  ==================
Setup at SS                        -99.1 ps            -88.2 ps
Setup TNS at SS, endpoints         -21.1 ns, 488       -20.5 ns, 536
Hold at FF                         +5.9 ps             +3.5 ps
Pins over the slew limit (SS, TT)  5, 5                28, 13
Clock-pin slew at TT               59.8 ps, 0 pins     63.7 ps, 6 pins
Port registers off the mean (SS)   3 (46.6 ps)         4 (47.4 ps)
Static IR drop, VDD and VSS        2.70%, 2.63%        2.71%, 2.65%
DRC rules beyond a stock block's   M9.L.1, V1.M1.EN.1  M9.L.1, V1.M1.EN.1
Cells, cell area                   93,014, 14,290 um2  93,317, 14,308 um2
SLVT share                         20.4%               21.0%
Banned cells                       164                 0
Power                              99.6 mW             100.5 mW
=================================  ==================  ==================

The ECO keeps ports, pins, their order, the outline and every placement
outside its 52 listed cells, and the banned-cell check, the decomposition
table's check and the kit update's check pass with their planted faults
failing. Its slew repair ran before the reroute, so the reroute's new
misses stand, 23 more than the frozen design's five at SS. The higher
capacitance takes clock-pin slew over the limit on six pins and adds a
fourth port register.

The ECO's sign-off in ``make signoff`` gave SIGNOFF FAIL on its slew miss,
for which the pending list then had no row. A recording sign-off with the
row gave SIGNOFF OPEN with 25 checks passed (open: drc, slack, clocks, electrical). Its excerpt is ``r6_eco_signoff.txt``.

3. Views
========

Both levels' views were built and checked in the run: abstract with 850
open M7 tracks, netlist without physical cells, one extraction per level
(the ECO's with the updated rules), SDC per mode, and timing models per
corner within 2.7 ps of flat timing on clock-to-output and equal on setup,
hold and insertion. The frozen views' self-test failed on its three planted
faults; the ECO's views were not self-tested.
