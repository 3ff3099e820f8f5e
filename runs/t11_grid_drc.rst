.. ============================================================================
.. t11_grid_drc.rst    DRC of power grid C and its fix
.. ============================================================================

================================
T11: DRC of power grid C
================================

Run R6 built branch ``release`` with power grid C (T03: power grid designs).
It passed the sign-off's static IR drop, but the sign-off's DRC failed on two
rules that stock blocks do not break and that R5b's grid did not break:

::

    fail rule/M9.L.1: 84 of 'Minimum feature length of M9 : 40nm' at (39.11, 135.04), (39.11, 135.50), (39.11, 135.58) and 81 more
    fail rule/V1.M1.EN.1: 166 of 'Min. enclosure of V1 by M1 on at least two opposite sides : 5nm & 2nm' at (161.99, 182.52), (161.99, 181.44), (161.99, 176.04) and 163 more

The deck ran on 75 of the die's 374 windows. Every one of the 250 markers
lies on a shape that the pdn stage had moved, as read from R6's
``pdn.odb``, whose special nets hold as many boxes as those of its
``final.odb`` (220,450).

1. Causes
=========

The pdn stage moves every stack that reaches a reserved M7 track onto the
nearest free track under its strap. In R5b these were 205 stacks. With
grid C many rails end under a strap, at the core's west edge and at the
macro edges, and each stack on such a partial overlap is centred between
tracks, so R6 moved 1,143 stacks.

M9.L.1. The M9 pad of the V8 via in such a stack spans exactly the overlap of
rail and strap. The move shifted the whole via, so the pad stood 10, 12 or
15 nm out of the strap, and both 80 nm ends of that sliver are too short.
At the first marker, the stack at x 39.312 um has its pad from 39.106 to
39.518 um on a VSS strap from 39.116 to 40.916 um. Of 18,564 vias to M9 in
R6's ``pdn.odb``, 660 had a pad off their strap (634 rail stacks, 26 macro
stacks).

V1.M1.EN.1. The move skipped the straps and the rails as wires, but moved
every via whose box held the stack's centre. Each rail's M1 to M2 via is one
array along the whole rail (390 to 2,934 cuts of 18 nm on an 18 nm rail), so
it moved with every stack moved on its rail. Its end cut then lost its M1
enclosure, often at the far end of the rail from the moved stack. At the
marker at x 161.99 um, the array's last cut ends at 162.001 um on a rail
that ends at 162.000 um, at the core's east edge. The worst arrays had moved
26 nm and ended 17 nm past their rail end. Of 2,076 rail arrays, 921 were
off centre.

2. Fix
======

The move leaves every FOLLOWPIN shape in place, vias included, so the rail
arrays keep the 9 nm of rail that pdngen gives at each end. A moved via to
M9 has its M9 enclosure along the strap's width cut by the shift, so its pad
stays inside the span of the old pad, which lies on the strap. Along the
strap the pads keep their 20 or 28 nm of enclosure, which is what the V8
enclosure rule needs on two opposite sides. Straps, pitches and stacks are
unchanged, and so are the feed points of the IR analysis.

The stage now stops when an M9 via pad leaves the straps of its net or a
rail array comes within 5 nm of its rail end. That check, run alone on R6's
``pdn.odb``, reported 660 pads and 921 arrays and stopped. In a second run
of the stage with the fix it passed:

::

    Moved 1143 stacks onto free M7 tracks with 1143 M9 pads narrowed, removed 0 that found none under their strap
    Grid pads: every M9 pad on its strap, every rail via array within its rail

3. Runs
=======

The pdn stage ran from R6's ``taps.odb`` at three threads in 20 minutes.
The table below compares its geometry with R6's.

==========================================  ===========  ===========
Item                                        R6           Fix
==========================================  ===========  ===========
Stacks moved onto free M7 tracks            1,143        1,143
M9 via pads off their strap                 660          0
Rail via arrays off centre                  921          0
Worst IR drop of the pdn stage, VDD (mV)    7.28         7.28
Worst IR drop of the pdn stage, VSS (mV)    7.43         7.43
``make check-bumps``                        not run      PASS
==========================================  ===========  ===========

For the DRC, the special nets of a copy of R6's ``final.odb`` were replaced
by those of the new ``pdn.odb``, and its DEF was streamed with the flow's
GDS script as the Makefile's ``gds`` rule calls it. The sign-off's DRC then
ran on that GDS alone.

The DRC passed in 17 minutes at three threads, with no marker of either
rule. Its 46,790 markers of rules that stock blocks break too are the same
markers as R6's, place for place, so the draw of windows was the same and
the fix added none.

::

    PASS  drc          3 of 3 items passed, 1016 s
            note: the deck ran on 75 of the die's 374 windows; --seed draws others
            note: 46790 markers lie in 20 rules that stock blocks break too, and are not judged

A second draw of 75 windows (``--seed 2``) also passed, with 49,066
markers in the stock rules and none in any other. R6 was not checked on that
draw. The table below gives the markers of the two rules on the first draw.

==========================================  ===========  ===========
Rule                                        R6           Fix
==========================================  ===========  ===========
M9.L.1                                      84           0
V1.M1.EN.1                                  166          0
==========================================  ===========  ===========

4. Not checked
==============

No full flow ran with the fix, so the router never saw the new pads. They
are narrower than the old ones and lie inside them, and the rail arrays are
back where pdngen puts them. The sign-off's IR drop was not run again. The
DRC saw 150 of the 374 windows, in two draws. The pad check of the stage
covers the whole die, but only for the two faults found here.
