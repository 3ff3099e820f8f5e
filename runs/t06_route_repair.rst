.. ============================================================================
.. t06_route_repair.rst    Repair after routing on R5b's swapped database
.. ============================================================================

======================================
T06: repair after routing on R5b
======================================

The stage ``route_repair`` follows ``route_vt``. It reads ``swapped.odb``
with the parasitics of ``routed.spef``, which still fit it because a Vt swap
keeps every wire. It repairs slew, setup by sizing alone and hold, legalizes
only the changed cells with every other cell locked, destroys the wires of
nets whose pins changed or moved, and routes them again, first globally and
then in detail. It was run on a copy of R5b's build folder at six threads.
``finish``, the GDS and the sign-off followed on the result.

1. Causes
=========

Slew. Of R5b's 119 pins over 320 ps at SS, the worst (``_078522_/A2``, 452
ps) is driven by an AND3x1 over 186 um of wire, with its pins 74 um apart.
465 signal nets of ``swapped.odb`` reach more than 15 um beyond the box of
their pins. These are global routes round crowded regions, which the
placement estimate of the repairs before routing did not see.

Clock-pin slew. All 20 pins over 60 ps at TT lie on seven leaf nets of the
descriptor registers (``clknet_1_*__leaf_u_regfile.g_descriptor[3,6,7].*``).
Each is driven by a BUFx12 and has its sinks on both sides of the FIFO macro
column (x 44 to 52 um, y 1 to 69 um). The global router took every one of
them round the top of the column, up to y = 78 um, although M5 and M6 are
free above it. These nets reach 24 to 42 um beyond their pins and carry 127
to 175 um of wire over pins 44 to 52 um apart:

::

    Clock net clknet_1_0__leaf_u_regfile.g_descriptor\[3\].meta_clk:
      172.3 um of wire over pins 50.4 um apart, 39.2 um beyond them

The incremental global router could not be made to route them again, in a
session without timing data: after a sink was reconnected or the driver's
master swapped and swapped back, nets whose old guides had been cleared came
out of ``global_route -end_incremental`` with none. With parasitics loaded,
reconnecting a sink stopped the session with EST-0104.

Setup. Sizing alone moved the estimated WNS from -85.2 to -82.1 ps (175
cells sized up). The last two rounds of ``route_vt`` swapped 1,004 cells
without moving the WNS from -85.2 ps, and the stage swaps no Vt.

2. Fix
======

The repair session times on the extracted parasitics, with placement
estimates on the nets it changes. It runs ``repair_design`` with a slew
margin of 20%, ``repair_timing -setup`` with sizing only, and hold repair at
both corners, all after ``global_route -start_incremental`` and without Vt
swaps, since the global router destroys the wires of every net on a swapped
cell. Unchanged cells are locked for ``detailed_placement``.

A clock net whose wires reach more than 20 um beyond its pins loses them,
and gets guides of its own: the box of its pins on M4 to M6, and a stack
from M1 to M4 at each pin. A net to be routed whose new global route reaches
more than 20 um beyond its pins gets the same kind of guides on M2 to M6.

The detailed router runs in a session of its own once 24 GB are free. When
it stops with DRT-1231, the stage reads the pin from its log, leaves that
cell's nets unrouted and starts again from the same database. The cells
that stopped the router in earlier routes start unrouted.

3. Runs
=======

The repair session is the same in every pass and ran once, in 6.6 minutes.
``repair_design`` found 298 pins over the limit less its margin and inserted
398 buffers in 279 nets, sizing 31 cells. Setup repair sized up 175 cells,
and hold repair added 5 buffers for 7 endpoints. The changed cells (403
added, 162 resized) moved at most 8.9 um in legalization, 352 um in all. 569
nets lost their wires, and 975 were left for routing. SLVT stayed at 19.0%.

The first pass rerouted every clock net that reached 10 um beyond its pins:
the seven descriptor nets and three others, among them the trunk net
``clknet_3_3_0_clk``. Its router stopped after 25.1 minutes, in its third
iteration:

::

    [ERROR DRT-1231] Pin u_decoder.shift_middle\[26\]$_SDFF_PN0_/SI does not have access point

That flop and its nets were unchanged. With its nets unrouted, the second
attempt routed clean in 25.8 minutes (14,300 violations after the first
iteration, 788, 376, 15, 1, 1, 0). On its extraction setup fell to -196.7 ps
and hold at FF to -9.1 ps, with 57 slew misses at SS up to 720 ps. The
worst setup and hold paths both end at registers under
``clknet_3_3_0_clk``, whose new route changed their latency. The new slew
buffers' nets had been routed round crowded regions by the incremental
global route, with up to 364 um of wire over pins 69 um apart
(``net12616``, 720 ps at ``_091489_/A1``). The first pass was not signed off.

The last pass reran from the repair session's database with the limit for
clock nets at 20 um, which takes the seven descriptor nets alone, and with
guides over the pins' box for the 95 nets whose new global route reached
more than 20 um beyond their pins. Its router ran once and ended with no
violation after 29.6 minutes (13,940 violations after the first iteration).
Its steps took:

======================  =========
Step                    Minutes
======================  =========
Repair and global route 6.6
Guides                  0.1
Detailed route          29.7
Extraction              1.1
Check                   2.7
Total                   40.2
======================  =========

The descriptor register ``meta_clk`` net of ``g_descriptor[3]`` now has 66.7
um of wire over pins 50.4 um apart, against 172.3 um before, and none of the
seven nets leaves its pins' box by more than 1 um. Nets reaching more than
15 um beyond their pins fell from 465 to 409.

The stage's own check on the extracted result read:

::

    Figures repaired  slow setup   -83.7 ps    -9.0 ns  hold   18.0 ps    0.0 ns  slew    0  cap   0
    Figures repaired  fast setup   177.7 ps     0.0 ns  hold    6.0 ps    0.0 ns  slew    0  cap   0


4. Result
=========

The sign-off of the last pass is compared with R5b's below. Both are the
sign-off's own figures on its own extraction.

=============================  ===================  ===================
Figure                         R5b                  T06, last pass
=============================  ===================  ===================
Setup WNS at SS                -85.2 ps             -83.7 ps
Setup TNS at SS                -9.16 ns             -9.02 ns
Setup endpoints missing        265                  264
Hold at SS                     +17.2 ps             +18.0 ps
Hold at FF                     +3.8 ps              +6.0 ps
Slew over 320 ps at SS         119 (worst 452 ps)   0
Slew over 320 ps at TT         2                    0
Clock-pin slew at TT           177.6 ps, 20 pins    46.3 ps, 0 pins
SLVT share                     19.1%                19.0%
Router violations              0                    0
=============================  ===================  ===================

The worst setup path still runs from the address generator's
``out_pass`` registers (now bit 45) to ``u_meta_cache.victim[3]``, across the
west bank column. The highest clock-pin slew at TT is now 46.3 ps, at
``u_decoder.bank_bits[274]``. The slew and clock-slew checks pass, and fail
only because their rows on the pending list no longer cover a miss.


5. Open
=======

Setup is still 83.7 ps short at SS. Sizing alone gains about 3 ps, and
buffering on the setup paths was not tried, since each new cell moves its
neighbours and adds nets to route.

The stage as committed has not run from start to end in one session. Its
repair session ran in the first pass, and the later steps of the last pass
ran from that session's database, with the code of commit 4ec1644 (the
later skip of a listed cell that the database lacks was not run). The
finish stage was then made with ``make -o build/velella_tex/repaired.odb``,
because the new settings section changes the stamps of ``route_extract``
and ``route_vt``, which read the same file, and a plain ``make`` would have
run them and this stage again.

DRT-1231 stopped the routes after repair on R4 and on the frozen ECO at
the same SE pin, and the first pass here at an SI pin elsewhere, though
their cells and nets were unchanged. The stage allows three attempts, and
each stop costs about 25 minutes, so the stage can take 90 minutes. The
list of cells whose nets start unrouted holds only the pins seen so far.

The guides over the pins' box leave the router free inside the box. The
sign-off's routing check passed on the result (0 of 94,181 signal nets
open, no short, no rule violation), and its DRC deck passed on its 75
sampled windows. Antennas, IR drop, power, equivalence and the other
sign-off groups were not run on this layout.

