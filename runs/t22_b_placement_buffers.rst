.. ============================================================================
.. t22_b_placement_buffers.rst    Placement buffers of derivative B
.. ============================================================================

=========================================
T22: placement buffers of derivative B
=========================================

B's routed cells in run R12 include 6,482 buffers named ``place*``, which
the timing-driven global placement inserts. T22 found which of them B's
final placement needs and changed B's detailed placement to remove the
others. Every trial ran B's placement stages from R12's ``scan.odb`` at
four threads in a build folder of its own and was judged at detailed
placement. The unchanged flow at four threads wrote R12's
``global_place.odb``, ``stitched.odb`` and ``placed.odb`` byte for byte, so
R12's logs and databases serve as the baseline too.

1. Where the buffers come from
==============================

Each of the two timing-driven reweights of global placement repairs slew,
capacitance and long wires and then rebuffers every net for timing, and at
the default setting both keep their changes. R12's log of B's global
placement::

    [INFO GPL-0101]    Iter: 248, overflow: 0.635, keep resizer changes at: 1, HPWL: 315559982
    [INFO RSZ-0038] Inserted 4161 buffers in 1047 nets.
        final |     -0.8% |    4118 |     6411 |         0      (rebuffering: removed, inserted)
    [INFO GPL-0101]    Iter: 967, overflow: 0.193, keep resizer changes at: 1, HPWL: 393479676
    [INFO RSZ-0038] Inserted 107 buffers in 68 nets.
        final |     +0.0% |    6513 |     6509 |         0      (rebuffering: removed, inserted)
    [INFO GPL-1001] Global placement finished at iteration 1012

The 6,509 ``place*`` buffers in R12's ``global_place.odb`` are ``place10970``
to ``place17478``, which are all names of the second rebuffering. No buffer
of the first reweight at overflow 0.635 reaches the final placement. The
first reweight still shapes the placement, since its buffers are placed as
cells until the second one replaces them. The buffers that remain were
chosen at overflow 0.193, 45 iterations before the end, for the slack of
that moment (the placer reports -727 ps at both reweights).

2. Which of them the final placement needs
==========================================

A tree is counted here as a net driven by a logic cell, with the
``place*`` buffers below it and the loads that they reach. The table below
compares, for the same nets, the rebuffering's buffers in the baseline's
``stitched.odb`` with what ``repair_design`` inserted on R12's
``stitched.odb`` after every ``place*`` buffer was removed (scratch
session, no port buffers, scan enable included). The nets of ports and of
the scan enable took the other 1,206 and 1,338 buffers of that repair.

==================  =====  ==================  ======================  =======================
Loads of the tree   Trees  Rebuffered buffers  Repair at 0% margin     Repair at 10% margin
==================  =====  ==================  ======================  =======================
1 to 15             2,700  3,209               937 in 347 nets         935 in 395 nets
16 or more          1,324  3,300               4,189 in 878 nets       4,876 in 968 nets
==================  =====  ==================  ======================  =======================

On nets of 16 loads or more the rebuffering needs fewer buffers than the
repair, because it uses larger ones, and those trees stay. On nets of at
most 15 loads it places 3,209 buffers where the slew and capacitance limits
need about 935. Of these 3,209, 1,442 sit on nets whose driver had
negative slack in ``stitched.odb`` (WNS -251.7 ps before setup repair), and
in R12's ``global_place.odb`` 1,519 ``place*`` buffers drive a single load,
at a median of 0.97 um from it. They buffer for the slack of the rough
placement, and setup repair on the final placement serves those paths with
fewer cells (trial ``small15pos`` below).

B's limits are the Liberty ones: 320 ps of slew on the cells, 227 ps on the
SRAM macros' pins, and each output's capacitance. Neither the Liberty nor
the SDC sets a fanout limit, so the flow's check reports none.

3. Trials
=========

The baseline ran the three stages as the Makefile's ``openroad_stage``
does, from a copy of ``flow/`` and ``sdc/`` in its build folder::

    export VARIANT=b BUILD_DIR=build/base KIT_DIR=build/kit_eco THREADS=4 \
        SDC_FUNC=sdc/velella_tex_func.sdc SDC_SHIFT=sdc/velella_tex_shift.sdc
    openroad -no_init -no_splash -threads 4 -exit flow/global_place.tcl
    openroad -no_init -no_splash -threads 4 -exit flow/scan_stitch.tcl
    openroad -no_init -no_splash -threads 4 -exit flow/detail_place.tcl

Trials ``keep0`` and ``keep30`` ran all three stages with
``-keep_resize_below_overflow 0`` or ``0.3`` added to the timing-driven
``global_placement`` in their copy of the flow. Every other trial ran only
``detail_place.tcl`` from the baseline's ``stitched.odb``, with the settings
below in its copy of ``flow/settings_b.tcl``. The trials ``small*``
removed the small trees before the ports were buffered, and the trials
``t22*`` after the first ``repair_design``, as the committed flow does.
Each power figure comes from the scratch estimate at TT on placement
parasitics with ideal clocks and the sign-off's workload activity of R12
(``est.sh BUILD/placed.odb BUILD/power``, two threads, outside the
repository), and section 4 explains its second column. A stage took 3.5 to
4 minutes at four threads and at most 1.4 GB.

The trials are listed below. Cells are logic cells without taps and macros,
counted as B's README table counts them, and buffers count every ``BUF``
cell, the 603 port buffers included. WNS and TNS are the flow's figures at
SS after legalization. Slew and capacitance were within their limits in
every trial except ``t22x2``, which ended with one pin at 369.5 ps.

==============  =============================================  =======  =======  ======  ======  ======  ======  ======
Trial           Change                                         Place    Buffers  Cells   WNS ps  TNS ps  mW      mW,
                                                               buffers                                           names
==============  =============================================  =======  =======  ======  ======  ======  ======  ======
``base``        none (R12's bytes)                             6,494    7,585    69,179  -5.07   -88.5   72.202  72.202
``keep0``       both reweights virtual                         0        8,006    69,628  -41.04  -218.2  73.850  73.850
``keep30``      first reweight virtual                         7,868    9,037    70,632  -5.51   -45.7   72.560  72.879
``stripall``    every tree removed                             0        7,325    68,939  -11.30  -118.0  73.232  73.344
``small7``      trees of at most 7 loads removed               4,078    6,001    67,595  -12.26  -103.3  72.310  72.508
``small15``     trees of at most 15 loads removed              3,297    5,575    67,170  -10.60  -73.4   72.239  72.486
``small16``     at most 16 loads                               3,223    5,612    67,208  -10.60  -93.1   72.322  72.489
``small31``     at most 31 loads                               2,281    5,563    67,170  -10.71  -80.7   72.543  72.601
``small15m0``   as ``small15``, slew and capacitance margin 0  3,298    5,568    67,163  -13.64  -127.9  72.187  72.408
``small15pos``  as ``small15``, trees of positive slack only   4,729    6,660    68,254  -11.27  -111.5  72.431  72.673
``small15nb``   as ``small15``, repair without BUFx12 and up   3,298    5,591    67,187  -10.54  -55.8   72.107  72.320
``small15b6``   as ``small15``, repair without BUFx8 and up    3,299    5,726    67,321  -7.80   -209.8  71.905  72.131
``small16b6``   as ``small15b6``, at most 16 loads             3,223    5,765    67,362  -7.80   -85.8   71.975  72.128
``t22``         second repair without BUFx8 and up             3,295    5,574    67,169  -10.60  -127.0  72.213  72.147
``t22_16``      as ``t22``, at most 16 loads                   3,222    5,601    67,198  -10.60  -51.8   72.228  72.148
``t22x5``       second repair with BUFx2 to BUFx5              3,295    5,521    67,116  -8.31   -30.4   72.052  72.010
``t22x4``       second repair with BUFx2 to BUFx4f             3,297    5,543    67,138  -8.31   -58.1   72.045  71.997
``t22x3``       second repair with BUFx2 and BUFx3             3,296    5,492    67,087  -7.82   -46.6   71.929  71.880
``t22x3_16``    as ``t22x3``, at most 16 loads                 3,220    5,528    67,124  -7.82   -55.2   71.937  71.873
``t22x2``       second repair with BUFx2 alone                 3,294    5,528    67,123  -7.95   -46.0   71.852  71.805
==============  =============================================  =======  =======  ======  ======  ======  ======  ======

With the reweights virtual, the repair at detailed placement inserted 6,696
buffers on the final placement and legalization took WNS from +0.04 to
-41.04 ps, as in record B02. With only the second reweight kept, its
repair found 5,589 buffers to insert, and its rebuffering then inserted
7,874, which left 1,374 ``place*`` buffers more than the baseline's. Removing every tree
made the repair rebuild the large ones with more and larger buffers.
Removing trees of up to 7, 15 and 31 loads showed that the cells stop
falling at 15: the trees of 16 to 31 loads came back with as many repair
buffers as they lost. The margin of 0 saved 7 cells and cost 3 ps.

In ``small15`` the repair inserted 865 buffers on the small nets and setup
repair 301 more than the baseline's, against 3,209 removed. Its power rose,
because the repair drove long wires from large RVT buffers (290 BUFx12f and
99 BUFx16f named ``wire``, against 8 in the baseline) where the rebuffering
had used BUFx2 to BUFx6f. The repair picks the strongest buffer that it may
use for a long wire, so the trials ``t22*`` take the larger buffers from
it. Each smaller set lowered the power, and BUFx2 with BUFx3 gave the
fewest cells. With BUFx2 alone the repair left the one slew violation
above.

4. Power estimate and instance names
=====================================

The estimate sets the workload's activity on every pin whose instance name
is in R12's final netlist. A buffer that a trial inserts gets the activity
of R12's instance of the same name, which is an unrelated cell. In
``small15b6``, ``wire18294`` took R12's activity of 0 and in ``t22``,
``wire18630`` took 1.06e9 toggles per second. The column "mW, names" was
made by the same estimate with a copy of the activity file without the
entries of flow-named instances (``place``, ``wire``, ``load_slew``,
``rebuffer``, ``split``, ``clone``, ``input``, ``output`` and ``hold``
followed by a number), so that OpenSTA carries each one's activity over
from its input. The baseline gives 72.202 mW either way. By name,
``small15b6`` read 0.31 mW below ``t22``, though the two differ only in the
buffers of the 24 nets that the first repair treats, the scan enable's tree
among them, which does not toggle in the workload. With the names
cleared they read 72.131 and 72.147 mW, and the repeats at 16 loads agree
with each trial at 15 within 0.01 mW.

5. Choice
=========

B's detailed placement now removes the ``place*`` trees of at most 15
loads after the ports and the scan enable are repaired, and repairs their
nets again with BUFx2 and BUFx3 alone (trial ``t22x3``). Two settings in
``flow/settings_b.tcl`` switch it, ``place(unbuffer_max_loads)`` and
``place(rebuffer_dont_use)``, and ``flow/detail_place.tcl`` runs the step
only when they are set. The figures before and after, from ``base`` and
``t22x3``:

=================================  ============  ============
Figure at detailed placement       Baseline      T22
=================================  ============  ============
``place*`` buffers                 6,494         3,296
Buffers, port buffers included     7,585         5,492
Logic cells                        69,179        67,087
Cell area, taps included           11,316.6 um2  11,158.5 um2
WNS at SS                          -5.07 ps      -7.82 ps
TNS at SS                          -88.5 ps      -46.6 ps
Pins over slew or capacitance      0             0
SLVT share                         5.0%          5.6%
Power estimate, names cleared      72.202 mW     71.880 mW
=================================  ============  ============

The step removes 3,211 buffers of 2,703 trees. The repair puts back 819
buffers in 368 nets, and setup repair inserts 426 and resizes 1,221 cells,
915 of them by Vt. The placement keeps 2,092 cells fewer and 0.32 mW less
on the estimate. The stage took 3 min 29 s. A second run from a copy of
the committed flow, in ``build/t22final``, wrote ``t22x3``'s ``placed.odb``
byte for byte.

With ``VARIANT`` unset the step is not run. Release 1.1's detailed
placement from R12's ``stitched.odb`` at four threads wrote the same
``placed.odb`` (MD5 ``892aeb5a...``) with the committed script and with the
changed one, and ``global_place.tcl`` is unchanged.

6. Not run
==========

The clock tree, hold repair, routing and the sign-off were not run, so the
cells that the later stages add and the routed power are not known. Setup
after the tree and hold were not judged. WNS at placement is 2.8 ps worse
than the baseline's. The power figures are scratch estimates at placement
with ideal clocks, and a new buffer's activity rests on OpenSTA's
propagation.
