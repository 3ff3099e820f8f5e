.. ============================================================================
.. r7_timing_driven.rst    Frozen design with timing-driven placement
.. ============================================================================

===================================================
R7: frozen design with timing-driven placement
===================================================

R7 is the first full run of the frozen RTL (commit 6a78877) with the three
changes made after release 1.0: timing-driven global placement (trial T10),
the power grid's DRC fix (trial T11) and the setting for the setup moves of
the repair after routing (trial T09). It also carries the first changes of
trial T12 to the repair after routing. It ran in a fresh clone at eight
threads, in three parts on one build folder, the last on a copy of it:

=====  ==========================  ==========================================
Part   Commit                      Stages
=====  ==========================  ==========================================
R7     a3ebf30, and 103822f from   synthesis to the repair after routing,
       the repair after routing    which stopped in its last step
R7b    4622415                     the repair after routing again, fill, GDS,
                                   the frozen sign-off and own checks
R7c    1fc4b4c                     extraction after routing to the frozen
                                   sign-off, own checks and views
=====  ==========================  ==========================================

Commit 103822f changes only the repair after routing, and it was pulled
into the clone before that stage began. R7's repair stopped in its check
step with ``wrong # args``, because a session's procedures are rebuilt
without their default arguments, which 4622415 fixes. R7b's rerun of the
stage found R7's ``repaired.odb`` and skipped its detailed route, which
01ba453 fixes. The database that it kept came from the same inputs and
thread count, so R7b's sign-off stands for that layout. R7's ECO side
started with R7b's sign-off, and its whole reroute was stopped by the
kernel's out-of-memory killer while another route ran beside it, so R7 has
no ECO. R7c copied R7's build folder into a fresh clone and reran the stages from
the extraction after routing, whose settings file had changed.

1. Through the stages
=====================

Timing-driven placement changes every stage after it. The table gives the
flow's own figures at SS, from its logs.

==================================  ==============  ==============
Figure                              R6              R7
==================================  ==============  ==============
WNS, TNS at detailed placement      -49.9, -17.2    -24.5, -0.24
WNS, TNS after the tree's repair    -120.1, -52.8   -65.9, -14.8
WNS, TNS after global route         -257.0, -57.6   -13.2, -0.06
Worst hold after global route       +12.0 ps        +2.9 ps
Global route time                   58 min          17 min
Detailed route time                 55 min (6 th.)  32 min (8 th.)
WNS routed, before the Vt swap      -334.1 ps       -1.2 ps
Cells swapped to SLVT               3,238           56
WNS after the repair after routing  -99.1 ps        +3.6 ps
==================================  ==============  ==============

The timing-driven placer kept the line address registers at the metadata
cache's compare, as trial T10 had found, and the global router then had
no congested region to route round. With 878,232 um of global route and
0 overflow, no net of R7's routed design reaches more than 20 um beyond its
pins, where R6's held 165 signal nets and three clock nets. Routing met
setup before the Vt swap, which took only 56 cells to SLVT. The SLVT share
is 10.3% against R6's 20.4%, and cell area fell from 14,290 to 13,846 um2.

2. Sign-off of R7b
==================

R7b's sign-off gave SIGNOFF FAIL with 24 checks passed. The pending list
still held R6's rows, and the sign-off failed four of them because nothing
failed under them any more: setup, slew and the grid's two DRC rules.

::

    setup_slack_func_SS_ns 0.003002    hold_slack_func_FF_ns 0.002793
    ir_drop_pct 2.670                  drc_violations 0
    power_mw 92.64                     placed_cells 90669
    fail slew/func/TT: 109.33 ps (at most 60), tags_miss_rst_n$_DFF_P_/CLK; 1 of 14694 pins over
    fail port_skew/func/SS/clk: 0.045672 ns (at most 0.04545), u_l2_port.bank_write_data[141]$_DFF_P_/CLK at 0.3778, mean 0.4235; 4 of 675 port registers over

Both clock misses were in the project's clock report of the tree already:
169.8 ps of clock-pin slew at ``tags_miss_rst_n`` at TT, and 8 port
registers over the band at SS, on placement estimates. Trial T12 gives
their causes and the repair after routing now mends both. The tree stage
would be the better place, and it is not yet changed.

3. Sign-off of R7c
==================

R7c's repair after routing buffered the trunk register, delayed 72 port
registers that were 36.1 to 45.8 ps early at SS (71 of them in
``u_l2_port``), and its repairs added 43 more cells, 116 in all. It routed 159
nets in 12.8 minutes with no violation, and the stage took 19 minutes:

::

    Clock sink tags_miss_rst_n$_DFF_P_/CLK on a trunk net: buffered
    Changed cells: 116 added, 0 resized
    Figures repaired  slow setup     4.3 ps     0.0 ns  hold   17.0 ps    0.0 ns  slew    0  cap   0
    Figures repaired  fast setup   159.6 ps     0.0 ns  hold    3.0 ps    0.0 ns  slew    0  cap   0
    Clock pin slew repaired      54.2 at u_decoder.u_shift_sector_gate.u_icg_copy_5/CLK

The stage also named ten port registers as late by 38.0 to 54.7 ps, on
placement estimates for the nets that it had changed. The worst was the
buffered ``tags_miss_rst_n``. The sign-off, on the routed and extracted
layout, found the latest of them at 39.7 ps.

The recording sign-off gave SIGNOFF PASS with 28 checks passed (excerpt in
``r7_signoff.txt``), and every own check and the views' checks passed.

=================================  ==================  ==================
Figure                             R6                  R7c
=================================  ==================  ==================
Sign-off setup at SS               -99.1 ps            +3.4 ps
Sign-off setup TNS at SS           -21.1 ns            0
Sign-off hold (worst, FF)          +5.9 ps             +2.3 ps
Pins over the slew limit           5 at every corner   0 (worst 284.6 ps)
Clock-pin slew at TT               59.8 ps             49.0 ps
Port registers off the mean (SS)   3 (46.6 ps)         0 (39.7 ps)
Static IR drop, VDD and VSS        2.70%, 2.63%        2.67%, 2.39%
DRC rules beyond a stock block's   M9.L.1, V1.M1.EN.1  none
Cells routed, SLVT share           93,014, 20.4%       90,758, 10.3%
Cell area                          14,290 um2          13,852 um2
Wire length                        1,031,740 um        714,482 um
Power                              99.6 mW             92.8 mW
=================================  ==================  ==================

Setup and hold are met with little to spare. The worst setup path runs
from the input ``sh_rsp_ready`` to the enable of a result queue gate copy,
and the worst hold path from the input ``l2_fill_id[2]`` to
``u_l2_port.fill_select_low[7]`` at FF. The 2.3 ps of hold is less than
the few picoseconds by which a block's hold can read worse in flat timing at
the chip level.

4. Not run
==========

R7 has no ECO, so the ECO's figures in the README are still R6's, on R6's
frozen design. The ECO stage alone (replacement and repair, before its
whole reroute) ran on R7c's ``final.odb`` at four threads, with the ECO
changes of trial T13, to try the stage on the new layout:

::

    banned_replaced                   164
    cells_added                       184
    cells_resized                     179
    cells_moved                         0
    clock_leaves_split                  0
    long_nets_on_m4_m6                  2
    frozen, extracted, new RC    slow max   wns     -3.7 ps  tns       -4.0 ps
    after repair                 slow max   wns      0.5 ps  tns        0.0 ps
    after repair                 fast min   wns      3.1 ps  tns        0.0 ps

No cell of the frozen design moved, so the ``[frozen]`` exceptions of the
ECO's configuration, read from R6's placed ECO (52 moved cells), now match
nothing, and the sign-off fails such a pattern. They must be read again
from the ECO of R7c's layout before its sign-off.
