.. ============================================================================
.. r3_grid_clean_build.rst    Power grid rework and the first clean build
.. ============================================================================

==============================================
R3: power grid rework, first clean make signoff
==============================================

This run is ``make signoff`` with ``THREADS=8`` in a fresh clone of commit
a304973, started from an empty environment (only ``HOME``, ``PATH``,
``FLOW_HOME`` and ``PYTHON_EXE`` set). It is the first build of the block
from a clean checkout: synthesis, floorplan, grid, scan, placement, both
trees, global and detailed route, fill, GDS, then the whole sign-off and the
project's own checks. The RTL is that of commit 6a78877, the frozen RTL. The
excerpt of the sign-off is ``r3_signoff.txt``; the picture ``routed.png`` is
``make picture`` on this run's final database.

The first attempt stalled in synthesis for 12 minutes: abc waits for ever
where ``TERM`` is unset. Commit a304973 sets it in the synthesis rule, and
the rerun went through.

Power grid
==========

R2's drop was 27.0% on VDD at the metadata macro and 11.0% on VSS at a tag
macro. The current of the narrow macros (6.7 mW each for the metadata and
FIFO macros, 3.4 mW for a tag macro, Liberty's power with the
specification's added) reached each M4 pin stripe through a single-cut stack
of 46 ohm, and the west bump column stood 25 um from the macro column. The
grid was analysed on R2's routed database with R2's instance powers before
the change, in scratch runs of OpenROAD's own grid analysis with the
sign-off's layer and cut resistances. On R2 as built that analysis gave
27.03% on VDD, the sign-off's own figure; the other rows are its estimates,
with the macros moved to the new column where the grid moved them.

==================================================  ========  ========
Grid on R2's placement                              VDD       VSS
==================================================  ========  ========
R2 as built (sign-off)                              27.0%     11.0%
Both bump columns at x = 50 um, over the macros     11.2%     11.0%
And macro stacks of eight columns                   8.1%      6.7%
And M9 at 12.672 um, two straps under each bump     5.8%      6.5%
And M9 straps 3.2 um wide (not built)               4.3%      5.6%
==================================================  ========  ========

The run has the grid of the fourth row, with the bumps midway between two
straps of their net (VDD from (45.6, 25.0) um, VSS from (51.9, 50.0) um).
M9 straps wider than 2 um break the deck's maximum width of M9 (M9.W.5). At
4.4 um pdngen left the rails without stacks (PDN-0110), and at 1.8 um the
grid had unconnected stack pads at the tag macros, so the straps stay
1.6 um wide. Wider M8 straps would spread the
current across the rows, but pdngen keeps a wider strap's spacing class
around it, and at 1.4 um that cut the stacks of the rails beside it over
4.3 um of height (PDN-0179); the straps stay 0.36 um wide over two removed
rows. The sign-off gave 5.79% on VDD at the metadata macro and 6.03% on VSS at
a macro clock buffer beside the FIFO macros.

The macro stacks were built with eight columns three M7 pitches apart. With
an even count every column stands 1.5 tracks off the strap's centre, and the
script moved each V6 and V7 via 32 nm onto the nearest free track. The
outermost ones then stood out of the V5 and V8 pads, which the deck reports
as 214 M6.AUX.3, 487 M8.L.1 and 321 M8.W.1 markers. Commit b989632 builds
seven columns, so that every cut sits on a free track without a move, trims
the single vias' enclosures to the arrays' pads, and returns a stack that is
off the track grid to one column. At the grid stage of that commit no M6 or
M8 pad stands out (16,128 single vias checked) and no supply shape lies on a
reserved track; run R4 took it through the whole flow, and its sign-off
found no DRC marker.

Timing
======

Global route now repairs twice. The first round reached -132 ps, and its end
(legalising about 1,000 new cells, rerouting their nets) left -302 ps. The
second round reached -122 ps and ended at -179 ps, with hold at -65 ps since
the round repairs no hold.

=================================  ============  ============
Figure                             R2            R3
=================================  ============  ============
WNS after detailed placement       -114.9 ps     -90.8 ps
WNS after the tree stage           -117.3 ps     -121.8 ps
TNS after the tree stage           -52.0 ns      -46.4 ns
WNS after global route             -323.4 ps     -178.5 ps
Global route stage                 30 min        56 min
Detailed routing                   25 min        41 min
Wire length                        985,818 um    1,022,315 um
Sign-off setup at SS               -353 ps       -150 ps
Sign-off setup TNS at SS           -71.8 ns      -49.7 ns
Sign-off hold (worst, FF)          -11.2 ps      -85.1 ps
Pins over the slew limit at SS     461           316
Pins over max capacitance          1             0
Port registers off the mean (SS)   1             116
Static IR drop, VDD and VSS        27.0%, 11.0%  5.79%, 6.03%
Power at the workload              96.0 mW       97.1 mW
=================================  ============  ============

The worst setup paths now start at registers behind clock gates and end at
free registers. In this run's tree, measured on its database after the tree
stage, the free registers of clk arrived at 608 ps on average and the gated
ones at 661 ps, from 568 to 729 ps in all; the worst path launches from the
address generator's output registers, behind their gate, 180 ps after its
capture register in the metadata cache. A trial on this run's placement put
delay buffers in front of the 129 earliest leaf buffers (141 buffers) to
bring them up to the median. After the tree stage it gave -102.7 ps against
-121.8 ps, but TNS -48.8 ns against -46.4 ns; the change was not kept. The
tree needs its gated branches balanced against the free ones at the builder,
not leaf by leaf afterwards.

Hold got worse because the second repair round at global route reroutes nets
after the only hold repair. The port registers' clock arrival, close in R2,
now misses on 116 of 676 registers at SS: the reset input registers sit on a
late gated branch. No repair stage follows detailed routing yet.

Sign-off and own checks
=======================

The sign-off gave SIGNOFF FAIL with 23 checks passed: drc fails on the stack
pads above; slack, clocks and IR drop fail on listed items; slew fails on
fewer pins than R2; capacitance and port buffers now pass. LVS, routing (0
violations), equivalence, crossings, gate-level simulation, power and the
function checks pass. The own checks run by ``make signoff`` passed:
``check-targets`` on ``final.odb`` (SLVT 15.3% of 94,526 cells),
``check-bumps``, ``check-reset-x`` and its planted fault,
``check-scan-flush`` through all 8 chains (14,694 flops) and its planted
fault. The figures in ``signoff.csv`` come from a second sign-off run on
this database with ``--record`` and the pending list of this commit.
