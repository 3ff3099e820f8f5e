.. ============================================================================
.. t09_setup_buffering.rst    Setup repair moves after routing on R6c
.. ============================================================================

=====================================================
T09: setup repair with buffering after routing on R6c
=====================================================

Run R6c is a clean flow run of the release branch with the denser power
grid (M9 straps every 6.336 um and M8 straps every 10.8 um on each net) and
3.9% fewer rows. After ``route_vt`` its swapped database reads setup -177.5
ps and TNS -31.8 ns at SS on 476 endpoints, on the extracted parasitics
(R5b: -85.2 ps). The stage ``route_repair`` repairs slew, then setup by
sizing alone, then hold. These trials ran its repair session on copies of
R6c's ``swapped.odb`` and ``routed.spef`` with the other setup moves of
``repair_timing`` allowed, at four threads. The settings now name the moves
that setup repair leaves out (``repair(setup_skip)``, still sizing alone),
and the session writes its worst setup paths before and after the repair.

1. Paths before repair
======================

All of the worst 40 endpoints start at ``u_addr_gen.out_pass[54]`` and end
in the metadata cache: ``replace_pointer``, ``victim``, ``line_valid``,
``g_entry[*].entry[41]`` and ``entry[43]``, and ``ren_in`` of the metadata
macro. Their slack runs from -177.5 to -150.6 ps. The worst path, to
``replace_pointer[2]``, is made up as follows.

=================================================================  ========
Part of the worst path                                             ps
=================================================================  ========
Launch clock, through the gate copy ``u_out_gate.u_icg_copy_6``    472.7
Capture clock, free register tree behind four delay buffers        419.8
Skew less the reconvergence credit of 8.4 ps                       44.5
Clock to QN of ``out_pass[54]``                                    73.3
``rebuffer3319`` (BUFx24, at 99.5, 42.4 um)                        34.0
Wire of ``net3310``                                                163.3
``_072560_`` (INVx11, at 99.7, 204.4 um)                           46.0
18 cells and their wires, to the metadata cache registers          683.5
Uncertainty and setup time                                         41.9
=================================================================  ========

``net3310`` has 276.8 um of wire over pins 163 um apart: 123.2 um on M5,
59.4 on M3, 39.9 on M6, 34.0 on M4 and 20.0 on M2, with 84 vias. It carries
52.2 fF, and the inverter sees 491 ps of slew at its input, over the 320 ps
limit. After the register's clock to output, the wires take 204 ps of the
path and the cells 723 ps. Past the inverter the path runs through XNOR,
OR5, OR4 and OR3 cells, then AND-OR cells and buffers, to the metadata
cache's registers.

2. The long wire
================

Slew repair runs before setup repair in every option below. It splits
``net3310`` with a BUFx16f in RVT (``wire12879``), placed next to the
driver. On the session's estimate the hop from the input of
``rebuffer3319`` to the output of ``_072560_`` falls from 243.3 to 164.8
ps, and the inverter's input slew from 491 to 184 ps:

::

    rebuffer3319/Y (BUFx24_ASAP7_75t_SL)     33.3   579.3
    wire12879/A (BUFx16f_ASAP7_75t_R)         5.8   585.1
    wire12879/Y (BUFx16f_ASAP7_75t_R)        39.6   624.7
    _072560_/A (INVx11_ASAP7_75t_SL)         60.5   685.2
    _072560_/Y (INVx11_ASAP7_75t_SL)         25.6   710.8

Slew repair alone thus takes the worst slack from -177.5 to -93.6 ps and
TNS from -31.8 to -16.5 ns, on 464 endpoints. A second BUFx16f was then
inserted by hand at the wire's middle (99.7, 139.5 um), after sizing. The
hop became 175.1 ps and the worst slack -102.4 ps, because the buffer's
own 46 ps exceed what it saves in the wire. A wire length limit in slew
repair splits every longer net. At 60 um it added 2,707 buffers instead of
412 and read -110.0 ps, and at 100 um it added 605 buffers for -92.9 ps,
2.1 ps better than without a limit but on 45 more endpoints.

These estimates put every changed net on placement parasitics, that is a
direct route, while the routed ``net3310`` was 1.7 times its pins' span.
R6c's own run of the stage, with sizing alone, read -99.1 ps and -21.1 ns
after its detailed route and extraction, against -95.0 ps and -17.9 ns on
the same session's estimate.

3. Options
==========

Every option ran the whole repair session: slew repair, setup repair with
the moves named, hold repair at both corners, legalization of the changed
cells with the others locked, and the incremental global route. The
screens stopped after the estimate, before legalization. The table gives
the session's estimate at SS, the cells added by all three repairs, the
cells sized up by setup repair, the largest move in legalization and the
session's time. Without a wire length limit, slew repair added 412 buffers
and hold repair 4 in every option. Hold stayed at +24.9 to +25.3 ps at SS
and +5.3 ps at FF, and SLVT at 20.1 to 20.5%, in every option.

=======================================  ========  =======  =========  ======  =====  ============  =======
Setup moves                              WNS ps    TNS ns   Endpoints  Added   Sized  Max move um   Minutes
=======================================  ========  =======  =========  ======  =====  ============  =======
Swapped database, before repair          -177.5    -31.8    476        \-      \-     \-            \-
Sizing alone (the stage as it is)        -95.0     -17.9    447        416     300    20.1          17.1
Buffering                                -85.0     -24.1    475        536     314    18.8          29.4
Pin swap and cloning                     -77.6     -17.3    452        430     249    21.8          29.6
Buffering, pin swap and cloning          -85.0     -21.0    473        503     260    21.1          24.9
All, buffer removal included             stopped   \-       \-         \-      \-     \-            \-
Pin swap and cloning, 3 per pass (*)     -77.6     -16.9    456        431     290    \-            7.8
Sizing, slew wires under 60 um (*)       -110.0    -24.1    565        2,712   384    \-            7.9
Sizing, slew wires under 100 um (*)      -92.9     -18.3    492        609     345    \-            6.8
Sizing, middle buffer on net3310 (*)     -102.4    -19.2    449        417     300    \-            6.8
=======================================  ========  =======  =========  ======  =====  ============  =======

(*) Screen, stopped after the estimate.

The sessions shared the machine with R6c's detailed route and up to three
other trials, which lengthened them. Pin swap and cloning swapped 132
cells' pins and cloned 14 gates. Buffering inserted 120 buffers, 6 of them
to split loads. The incremental global route left 1,422 nets to route
after pin swap and cloning, against 1,205 after sizing alone, 1,301 after
buffering and 1,469 with all three moves. With buffer removal allowed,
``repair_timing`` stopped at its first move:

::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

4. Paths after repair
=====================

After sizing alone the worst path is the same, at -95.0 ps, now to
``victim[11]``. The skew less the credit takes 46.1 ps, the long hop 164.8
ps, and 18 cells follow it.

Pin swap and cloning raise the ``victim`` endpoints from -95.0 to -71.3 ps.
The worst path then runs from the metadata macro ``u_meta_ram.u_macro_1``
to ``u_meta_cache.out_pass[40]``, at -77.6 ps (-75.1 ps after sizing
alone). The macro's read clock arrives at 499.1 ps and the capture
register's at 386.4 ps, so the skew takes 104.3 ps, the macro's read 239.8
ps and 16 cells the rest. Other endpoints lost up to 37 ps
(``g_entry[*].entry[42]`` from about -14 to -51 ps), so TNS moved by 0.6 ns
only.

Buffering raised the ``victim`` endpoints by 10 ps, but the buffers that
isolate their loads slowed the side loads: ``u_meta_cache.release_valid``
went from +41.9 to -28.4 ps, ``wait_read_pointer[1]`` from -2.8 to -69.0
ps, and the ``out_pass[*]`` registers of the metadata cache from -3.5 to
-7.6 ns of TNS.

5. Result
=========

No option gained 30 ps of WNS or a third of TNS on the estimate. The best,
pin swap and cloning, gained 17.4 ps of WNS and 0.6 ns of TNS over sizing
alone, and the estimate of sizing alone was 4.1 ps and 3.2 ns better than
its routed result. The stage keeps sizing alone. What remains of the worst
paths lies in clock skew between the gated launch trees and the free
capture tree (44 to 104 ps), in 16 to 18 cells of metadata cache logic,
and in the 163 um between the address generator's output registers and the
metadata cache, which no move of the repair after routing shortens.

6. Not run
==========

The detailed route, extraction, ``finish`` and the sign-off's timing check
were not run with any of these options, since none was clearly better on
the estimate. The figures above are the repair session's estimates, except
R6c's routed figure of sizing alone. An SLVT buffer for the long wire, and
a change to the clock trees, were not tried.
