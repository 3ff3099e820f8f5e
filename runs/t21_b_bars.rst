.. ============================================================================
.. t21_b_bars.rst    B's M8 bars within the deck's M8 rules
.. ============================================================================

========================================
T21: B's M8 bars within the M8 rules
========================================

Record T18 gave B the chip's one bump pattern with M8 bars over the narrow
macros, and run B05 built them and failed DRC M8.S.1 at four places. T21
found every miss of those bars on the whole die, corrected the bar code in
``flow/pdn_bars.tcl``, added a check of the bars to the pdn stage, and
judged the result on run R12's layout of B with ``signoff run --only drc``
and ``--only ir``. The bump file now carries the chip's pattern at
T18's offset, with the first VDD bump at (39.264, 19.0) um and the first
VSS bump at (45.564, 44.0) um. No full pass of B was run.

1. Cause
========

The sign-off's deck runs on 68 of B's 336 windows, so B05's four markers
were a sample. The deck's M8, V8 and M9 rules and V7.M8.AUX.2, taken from
the installed deck into a run-time script under ``build/``, were run with
KLayout on the whole of each GDS. The markers per rule are listed below.
M8.S.6, M8.S.8, M8.W.2, M8.W.4 and V7.M8.AUX.2 are rules that stock blocks
break too, and the sign-off does not judge them.

============  ===============  ===============  ================
Rule          B05 (T18's bars) R12 (no bars)    T21c (new bars)
============  ===============  ===============  ================
M8.S.1        52               0                0
M8.L.1        97               0                0
V8.S.1-2      278              0                0
M8.S.6        1,695            1,407            1,684
M8.S.8        5,203            5,467            5,247
M8.W.2        26,984           27,468           26,978
M8.W.4        3,892            4,558            3,914
V7.M8.AUX.2   9                9                9
============  ===============  ===============  ================

T18's bar code kept each bar 80 nm from the other net's M8 shapes but
looked at nothing of its own net, and so had three faults. Bars ended a few
nanometres from M8 straps and from the 188 nm x 40 nm M8 patches of the
rail stacks of their own net (M8.S.1). Bars covered such patches in part
and left edges shorter than 40 nm (M8.L.1). The copied seven-cut V8 vias
landed 24 to 56 nm from V8 cuts of the rail stacks and of the partial
macro stacks at the macros' edges (V8.S.1-2, 57 nm).

2. Rules
========

The values below were read from the installed deck,
``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``, and are set in
``flow/settings_b.tcl``. The deck's spacing classes go by the length of an
edge, not by a shape's width.

==========  ========  =================================================
Rule        Value     Applies where
==========  ========  =================================================
M8.S.1      40 nm     two M8 edges face each other over 80 nm or more
M8.S.3      46 nm     the facing run is shorter than 80 nm
M8.S.4      60 nm     an edge of either shape is 60 to 80 nm long
M8.S.5      80 nm     an edge is 80 to 120 nm long
M8.S.7      500 nm    an edge is 500 to 1,000 nm long
M8.L.1      40 nm     every M8 edge, as its shortest length
V8.S.1-2    57 nm     between V8 cuts
==========  ========  =================================================

M8.S.7 makes 500 nm the width of the wide class, and the technology LEF's
spacing table also asks 0.5 um of a shape 0.5 um wide over a parallel run
of 1.8 um. A bar and the boxes of its own net that it takes in therefore
stay under 500 nm. M8.S.6 and
M8.S.8 are left out, since the grid's own straps break them in every build.

3. Fix
======

Each bar's lower and upper edges are chosen from the set width of 0.48 um
around the pin row and from the edges of the M8 boxes near it. A box of the
bar's own net is either taken in whole or kept at the deck's spacing, and a
box of the other net is kept at the deck's spacing. Where the bar takes in
a strap or a patch, every edge that the merge leaves is at least 120 nm
long, which is past M8.L.1 and the length ranges of M8.S.4 and S.5. The set
width is kept where the rules allow it, and otherwise the widest bar that
covers the pin. T18's extra margin of 80 nm to the other net is gone,
since with it the VSS bars between the VDD bars could not take in the rail
stacks' patches, and the deck asks 40 nm there. A strap without a full
macro stack in the bar gets the stack's seven-cut via, or a six-cut copy
moved along the strap where the full via would come within 57 nm of a cut.
A bar is drawn only where it ties two straps.

The pdn stage then runs ``check_bars``, which holds every bar to the rules
above against each M8 box of either net that it does not take in, and its
V8 cuts to V8.S.1-2, and stops the stage on any miss or on finding no bar.
Run in a scratch session on B05's ``pdn.odb``, the database that B05
routed, it failed as it should. The stage prints the first 20 misses, and
these are its last lines:

::

    Bar of VDD at (35.916 131.184 50.388 131.664): V8 cut at (36.220 131.404 36.260 131.444) 35 nm from another
    Bar check misses by kind: cut 210, step 33, space 26, wide 23
    Error: check_b05.tcl, 4 292 misses of the deck's M8 and V8 rules at 293 M8 bars

A copy of the check that prints every miss lists B05's two pairs of
markers among the 292:

::

    Bar of VDD at (35.916 140.544 50.388 141.024): 6 nm from VDD M8 at (0.000 141.030 155.844 141.390), 40 nm needed
    Bar of VSS at (39.116 135.584 53.588 135.888): 12 nm from VSS M8 at (0.000 135.900 155.844 136.260), 40 nm needed

4. Judgement on R12's layout
============================

R12's final database of B (B04's bytes) and its updated kit were copied
into the build folder, the bar section ran on that database, and the GDS
was written with ``flow/write_gds.py`` as the Makefile calls it. The
sign-off ran with a scratch configuration under ``build/`` that differs from
``signoff/velella_tex_b.toml`` only in the database, GDS and bump file.
Three versions of the bar code were judged. T21a kept every box that a bar
did not take in 80 nm away, as T18 did for the other net, and tied a strap
through a single cut of a rail stack where the full via did not fit. T21b
kept the deck's spacing and placed six-cut vias. In T21c, the committed
code, a bar's width is left out of the spacing classes while only one of
its edges is chosen, which had cost T21b 14 bars. Each trial is listed
below with its bars, its DRC and its worst drop per rail against the limit
of 3%.

======  =====  =============  ===========  ====================  ====================
Trial   Bars   V8 vias added  DRC          VDD                   VSS
======  =====  =============  ===========  ====================  ====================
T18c    293    283            not run      2.02%, tag RAM 1      1.92%, tag RAM 2
T21a    229    114            pass         2.13%, tag RAM 1      2.05%, FIFO RAM,
                                                                 south
T21b    273    260, 100 of    pass         1.99%, tag RAM 1      1.95%, FIFO RAM,
               them six-cut                                      south
T21c    287    274, 106 of    pass         1.99%, tag RAM 1      1.92%, FIFO RAM,
               them six-cut                                      south
======  =====  =============  ===========  ====================  ====================

T21c's bar section wrote:

::

    Macro bars: 287 M8 bars over 3 macro types, 274 V8 vias added (106 with fewer cuts than the stacks), 0 straps tied only by a cut already in their bar; 27 pin rows found no bar within the M8 rules, 0 tied fewer than two straps
    Bar check: 287 M8 bars keep the deck's M8 spacing, edge and width rules and V8.S.1-2

Its sign-off lines were:

::

    PASS  drc          3 of 3 items passed, 612 s
            note: the deck ran on 68 of the die's 336 windows; --seed draws others
            note: 33120 markers lie in 20 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 483 s
    drop/VDD pass 1.9903 % (at most 3), 13.9 mV at u_sector_tags.g_tag[1].u_tag_ram.u_macro (44.801, 133.344)
    drop/VSS pass 1.9187 % (at most 3), 13.4 mV at u_pending_fifo.u_fifo_ram.u_macro_0 (47.936, 17.712)

Both rails were connected (PSM-0040). At 0.7 V the limit is 21.0 mV, so
VDD keeps 7.1 mV (1.01 points) and VSS 7.6 mV (1.08 points) of margin.
The deck's M8, V8 and M9 rules on the whole die found nothing beyond the
stock rules in T21a, T21b and T21c (section 1 gives T21c). The worst drop
per narrow macro, read from the sign-off's ``VDD.voltage.csv`` and
``VSS.voltage.csv``, is listed below.

====================  ==========  ==========  ==========  ==========
Macro                 y (um)      T18c VDD    T21c VDD    T21c VSS
====================  ==========  ==========  ==========  ==========
FIFO RAM, south       1 to 35     5.3 mV      5.1 mV      13.4 mV
FIFO RAM, north       36 to 69    6.8 mV      6.5 mV      4.9 mV
Tag RAMs              116 to 143  14.1 mV     13.8 mV     12.5 mV
Metadata RAM, south   144 to 172  11.8 mV     11.4 mV     9.0 mV
Metadata RAM, north   173 to 201  12.3 mV     11.9 mV     8.4 mV
====================  ==========  ==========  ==========  ==========

On VDD the peaks lie on the tag RAMs' pins at x = 44.8 um (13.8 mV on tag
RAM 1, 13.2 mV on tag RAM 0), then on the standard cells in the die's
south-west corner, 13.0 mV at (1.8, 2.4) um, the cells farthest from both
bump arrays, and on the metadata RAMs. On VSS the peak lies on the south
FIFO RAM, which lies below the first VSS bump row at y = 44 um, then on
the same corner (13.3 mV at (1.8, 2.2) um) and on tag RAM 2.

5. B's pdn stage
================

``make VARIANT=b build/velella_tex_b/pdn.odb THREADS=4`` in this clone
synthesized B again and wrote R12's ``synth.v`` and ``taps.odb`` byte for
byte. With the committed code its pdn stage took 155 to 168 s (R12: 140 s)
and drew the same 287 bars and 274 vias as T21c, and its own grid check
found both nets in one piece:

::

    Bar check: 287 M8 bars keep the deck's M8 spacing, edge and width rules and V8.S.1-2
    Grid pads: every M9 pad on its strap, every rail via array within its rail
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Against R12's ``pdn.odb`` it holds 151 more M8 stripes and 142 more V8
vias on VDD, and 136 and 132 on VSS, with the same 1,899 rows and 812 M7
track obstructions. Two runs of the stage wrote the same bytes.
``make VARIANT=b bumps`` wrote ``signoff/velella_tex_b.bumps.toml``, equal
to commit c140023's and to the file that T21c was judged with, and
``make VARIANT=b check-bumps`` passed.

Release 1.1's synthesis and taps stage wrote R12's bytes, and its pdn
stage, run with the changed and with the unchanged ``flow/pdn.tcl``, wrote
R12's ``pdn.odb`` byte for byte both times. Its log has no bar lines,
since ``grid(bar_masters)`` is set for B alone.

6. Not checked
==============

The bars were judged on R12's routed layout and not on a layout routed
with them. B's full pass with them (extraction, timing, LVS, the routing
check and the sign-off's DRC on its own windows) follows the merge. 27 pin
rows got no bar. In 10 of them an M8 strap of the other net crosses the
pin. Four of the other 17 were looked at: there a strap of the other net
lies 6 or 12 nm from the pin, or the VDD bars on both sides of a VSS pin
leave too little room beside a patch of the rail stacks. The check models
each bar and box as a rectangle, and leaves the spacing of edges that a
merge leaves to the 120 nm rule of section 3.
