.. ============================================================================
.. t18_b_bump_pattern.rst    One bump pattern for B and release 1.1
.. ============================================================================

========================================
T18: One bump pattern for B and 1.1
========================================

The chip carries one bump pattern under every texture unit, so B's VDD and
VSS bumps must keep release 1.1's relation, with each VSS bump 6.3 um east
and 25 um north of a VDD bump (modulo the 50 um pitch). Record B02, section 7,
found every common shift of both arrays over the limit on VDD. T18 found the
cause in the drop map and judged three grids with ``signoff run --only ir``
on copies of B04's final database, with scratch configurations that differ
from ``signoff/velella_tex_b.toml`` only in the bump file and the database.

1. Cause
========

In B02's trial of a common shift of 6.336 um west and 6 um south, the worst
drops all lie on the supply pins of the narrow macros, whose VDD strap is
out of reach of the bumps. The worst VDD drop per macro, over x = 43.7 to
52.2 um, is listed below.

====================  ==========  ================  ==========
Macro                 y (um)      B02's trial (mV)  T18c (mV)
====================  ==========  ================  ==========
FIFO RAM, south       1 to 35     23.8              5.3
FIFO RAM, north       36 to 69    21.0              6.8
Tag RAMs              116 to 143  19.7              14.1
Metadata RAM, south   144 to 172  21.7              11.8
Metadata RAM, north   173 to 201  21.3              12.3
====================  ==========  ================  ==========

The FIFO and metadata RAMs span x = 43.756 to 52.116 um. The one VDD strap
fully over them is centred at 49.488 um, and the strap at 43.152 um overlaps
their M4 pins by 0.25 um and carries no macro stack. A bump feeds only the
straps whose centre lies under its 16 um pad, so a VDD bump column at
39.264 um feeds 36.816 and 43.152 um but not 49.488 um. The macro's VDD
current then crosses from 43.152 to 49.488 um on the 0.36 um M8 straps, three
of them over the FIFO RAM, about 7 ohm each at the sign-off's 0.401 ohm per
square. By hand, the FIFO RAM's 6.7 mW would lose about 20 mV on that path
alone. At the freeze's
offsets the VDD column at 45.6 um covers both straps, which is why B04
passed.

2. Trials
=========

Each trial is listed below with its bump offsets, its worst drop per rail
and the folder of its report under ``build/signoff``.

=====  ====================================  ==============  ==============  ===============
Trial  Grid and first bumps (um)             VDD             VSS             Folder
=====  ====================================  ==============  ==============  ===============
T18a   B04's grid, VDD (41.52, 19.0),        2.07%, tag RAM  2.09%, FIFO     ``ir_offset``
       VSS (47.82, 44.0)                     1               RAM, south
T18b   Trial M8 bars, VDD (39.264, 19.0),    2.00%, tag RAM  not judged      ``ir_bars``
       VSS (45.564, 44.0)                    1
T18c   Flow's M8 bars, VDD (39.264, 19.0),   2.02%, tag RAM  1.92%, tag RAM  ``ir_flowbars``
       VSS (45.564, 44.0)                    1               2
=====  ====================================  ==============  ==============  ===============

T18a needs no grid change. Its VDD column at 41.52 um reaches the strap at
49.488 um with 32 nm to spare, and its east VSS column ends 24 nm inside the
die, because a VDD column that feeds that strap and a third VSS column on
the die leave a window of 56 nm for the shift. The sign-off's lines:

::

    PASS  ir           2 of 2 items passed, 460 s
    drop/VDD pass 2.0749 % (at most 3), 14.5 mV at u_sector_tags.g_tag[1].u_tag_ram.u_macro (44.801, 133.344)
    drop/VSS pass 2.0911 % (at most 3), 14.6 mV at u_pending_fifo.u_fifo_ram.u_macro_0 (47.936, 17.712)

T18b added, with a scratch script, an M8 bar 0.512 um high at each VDD pin
row of the narrow macros from the strap at 43.152 um to the one at 49.488 um,
with a V8 via onto each, and narrower VSS bars between them. VDD dropped
2.00%, with the FIFO RAM down from 23.8 to about 5 mV. Two VSS bars over the
metadata RAM had no via and the check stopped on them:

::

    [WARNING PSM-0038] Unconnected shape on net VSS at (45.452um, 183.968um) - (53.588um, 184.150um), layer: M8.
    error drop/VSS: VSS is not in one piece; see the check grid

T18c ran the bar section of ``flow/pdn.tcl`` on B04's final database. It
draws a bar only where a via joins it to a strap and keeps every bar under
0.5 um, so that the M8 spacing table's wide class does not apply. It drew 293
bars and 283 V8 vias, and both rails passed with every shape connected:

::

    PASS  ir           2 of 2 items passed, 503 s
    drop/VDD pass 2.019 % (at most 3), 14.1 mV at u_sector_tags.g_tag[1].u_tag_ram.u_macro (44.801, 133.344)
    drop/VSS pass 1.9154 % (at most 3), 13.4 mV at u_sector_tags.g_tag[2].u_tag_ram.u_macro (44.801, 125.904)

3. Flow change
==============

T18c's bars went into the flow as commit c140023. The chip's pattern then
lies on B 6.336 um further west and 6 um further south than on release 1.1,
with VDD at (39.264, 19.0) um and VSS at (45.564, 44.0) um, so B's VSS
bumps stay where the freeze put them. Every first VDD column from 35.152 to
41.544 um covers the strap at 43.152 um and keeps three VSS columns on the
die, and 39.264 um lies 4.1 um and 2.3 um inside those ends. The bars lie on
M8 over the macros and their halos, where no row or signal track is used,
and ``grid(bar_masters)`` switched them on in ``flow/settings_b.tcl`` only,
so release 1.1's grid was drawn as before.

``make VARIANT=b build/velella_tex_b/pdn.odb THREADS=4`` in a fresh build
folder wrote B04's synthesized netlist and tap database byte for byte, and
its pdn stage drew the same 293 bars and 283 vias as T18c. Its database
kept B04's 1,899 rows and 812 M7 track obstructions, and its own grid check
found both nets in one piece. Release 1.1's pdn stage wrote the same bytes
with the changed and the unchanged ``flow/pdn.tcl``.

4. Full pass B05
================

Run B05 built commit db5c8a9, which carries the bars, from a fresh clone
with ``make VARIANT=b signoff-frozen`` at eight threads. Its logs of the
tree, its repair and global routing equal B04's line for line, and its
detailed routing differs only in the count of M8, V8 and M9 shapes. The
extraction sees the bars above the west strip's M7 wires, and setup after
the Vt swap moved from +6.7 to +6.6 ps. Its sign-off gave SIGNOFF FAIL with
28 checks passed::

    FAIL  drc          3 of 4 items passed, 558 s
            fail rule/M8.S.1: 4 of 'Min. spacing between two M8' edges, when both edges are >= 80 nm : 40nm' at (43.15, 141.02) in velella_tex, (43.15, 141.03) in velella_tex, (46.35, 135.89) in velella_tex and 1 more; stock blocks have none
    PASS  ir           2 of 2 items passed, 698 s
    SIGNOFF FAIL velella_tex_b (not signed off): 28 passed; failed: drc, rebuilt; not applicable: frozen, antenna, levels, faults

The four markers are two pairs of edges along whole bars over the tag
RAMs: a VDD bar from x = 35.916 to 50.388 um whose edge at y = 141.024 um
lies 6 nm from another M8 edge at 141.030 um, and a VSS bar from 39.116 to
53.588 um with edges 12 nm apart at y = 135.888 and 135.900 um. The bar
code keeps each bar 80 nm from the other net's M8 shapes but does not look
at its own net's, so a bar that ends a few nanometres short of an M8 shape
of its own net breaks the 40 nm rule. The deck's window list and markers
are in B05's sign-off folder. The rebuilt check failed because
the committed views were still B04's. Every other check passed: setup
+6.4 ps at SS, hold +7.9 ps at FF, IR drop 2.02% on VDD and 1.92% on VSS,
the die area goal, LVS and the routing check.

5. Decision
===========

The change was to stay only if B's full pass still closed, and B05 failed
DRC, so release 1.2 keeps B's freeze grid and bump offsets (commit 09361e0
takes the bars out of the flow; they stand in commit c140023). None of the
three trials gives the chip one bump pattern today. T18a passes only inside
a window of 56 nm, on feed points 32 nm inside a pad's edge, which no bump
map should rely on. T18b left two VSS bars unconnected. T18c passes the IR
check but breaks M8.S.1 at the tag RAMs. The chip must therefore carry B's
own VSS pattern (integration notes, section 5.1). The next step is to merge
each bar with, or keep it 40 nm clear of, the M8 shapes of its own net, and
to build B again.
