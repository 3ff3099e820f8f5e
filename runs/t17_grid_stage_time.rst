.. ============================================================================
.. t17_grid_stage_time.rst    Run time of the power-grid stage
.. ============================================================================

=====================================
T17: run time of the power-grid stage
=====================================

The power-grid stage took 930 s in R11 and 558 s in B04, both at eight
threads. This trial built both levels up to ``taps.odb`` at four threads,
whose databases equal R11's and B04's byte for byte, and ran the stage
from them. Every run below used four threads on a machine shared with
other work, with a load average of 5 to 14, so times vary by some seconds
between runs.

1. Where the time went
======================

A scratch copy of ``pdn.tcl`` printed the time of each part of the stage
and was run by hand from the same ``taps.odb``. It wrote the same
``pdn.odb`` as the stage, byte for byte, on both levels. Its times in
seconds are listed below, before and after the fix of section 2.

====================================  ===========  ==========  ===========  ==========
Part                                  1.1 before   1.1 after   B before     B after
====================================  ===========  ==========  ===========  ==========
Database, libraries and SDC read      5.3          4.9         6.5          5.6
``pdngen``, core grid                 1.1          1.0         1.0          1.0
``pdngen``, macro grids               13.5         11.9        13.3         11.5
Macro stacks, collected and split     2.1          1.8         2.2          2.0
Stacks off the free M7 tracks found   546.5        4.1         337.3        4.1
Stacks moved or removed               275.1        2.0         175.2        1.4
M9 pad and rail via array check       10.6         7.4         7.0          7.6
Unconnected supply pin check          2.5          2.0         1.6          2.1
``analyze_power_grid``, VDD           63.3         56.3        50.0         49.3
``analyze_power_grid``, VSS           43.0         37.5        29.8         31.9
Whole run                             965.1        130.7       625.6        118.1
====================================  ===========  ==========  ===========  ==========

The other parts, from the global connection to the save, took under half a
second each.

Before the fix, 85% of 1.1's run and 82% of B's went into the two loops of
the M7 reservation. The search for stacks off the free tracks called
``stack_top_span`` 3,267 times on 1.1 and 2,573 times on B, at 167 ms and
130 ms a call. Each call walked every shape of the stack's wire from Tcl,
and B's core wires hold 73,487 shapes on VDD and 81,466 on VSS. The loop
that moves the stacks walked the whole wire again for each of 1,143 moves
on 1.1 and 922 on B.

2. Fix
======

The search now walks each wire once. It keeps the M9 via pads and the
shapes that may move with a stack in bins of 1 um, and a stack looks only
into the bin under its centre. A moved shape is put into the bins again at
its new place, so a later stack still finds it, as the walk of the whole
wire did. OpenDB puts a new shape at the head of its wire, so new shapes
take falling numbers and a bin sorted by number lists its shapes in the
wire's own order. The shapes are therefore destroyed and created in the
same order as before, and the database keeps the same object numbers.

The stage's own times, from ``make`` at four threads, are listed below.

=====  ===========  ==========  ========================================
Level  Before (s)   After (s)   ``pdn.odb`` after against before
=====  ===========  ==========  ========================================
1.1    984          128         equal (``cmp``), and equal to R11's
B      642          108         equal (``cmp``), and equal to B04's
=====  ===========  ==========  ========================================

The stage's logs before and after are equal, so its stack counts, grid
checks and IR figures are unchanged.

3. The grid check from the bumps
================================

After the fix, ``analyze_power_grid`` takes 72% of the stage on 1.1 and
69% on B. It is kept as it is, because it checks that the grid is
connected from the bumps and also prints the stage's IR figures, which a
cheaper command would not give. ``check_power_grid`` alone, on the saved
``pdn.odb`` with the same bump settings, found both nets connected on
both levels, in 18.3 s for VDD and 28.0 s for VSS on 1.1 and in 17.6 s and
26.7 s on B. In place of the analysis it would save 48 s on 1.1 and 37 s
on B, and the stage would print no IR figures.

The check was seen to fail on an open grid. A scratch script read B's
``pdn.odb``, removed the seven vias of each of the two stacks of the VDD
rail at y 201.15 um (x 140.72 to 154.76 um), and ran the stage's analysis
commands. They stopped the session with exit status 1:

::

    [WARNING PSM-0038] Unconnected shape on net VDD at (140.724um, 201.141um) - (154.764um, 201.159um), layer: M1.
    [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_741_4_Left_3797/VDD at location (140.778um, 201.150um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The same removal on 1.1's ``pdn.odb``, at the rail at y 210.87 um, stopped
it with PSM-0069 too. Every rail of both levels carries at least two
stacks, so one stack alone opens no rail. On B, with the vias of one stack
alone removed, the check still failed, on that stack's M4, M6, M7 and M8
pads, which were left without a via.

4. Not checked
==============

No stage after the power grid was run, since ``pdn.odb`` is unchanged.
The times come from one run of each kind.
