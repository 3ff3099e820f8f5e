.. ============================================================================
.. t13_eco_slew.rst    Slew and clock-pin slew of the ECO on R6
.. ============================================================================

==================================================
T13: slew and clock-pin slew of the kit-update ECO
==================================================

The ECO of run R6 missed slew on 28 pins at SS and the clock-pin slew
limit on 6 pins at TT, after its whole reroute. These trials traced both on
R6's ECO databases and changed the ECO stage (``eco/eco.tcl``). The whole
reroute was not run with the changes, so the figures below come from R6's
routed ECO with the same edits applied and only the changed nets routed
again, and they are no sign-off of the new stage.

1. Slew on the scan enable nets
===============================

Apart from the frozen design's own detoured nets (trial T12), the misses
lie on the SE pins of clock gate copies in ``u_decoder``, on nets
``net13080`` and ``net13085`` (16 and 21 pins). The ECO's log shows that
its repair timed every net that it made with pin loads only:

::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

Only the frozen SPEF had been read. On it, with the new RC, the frozen scan
enable nets read 264 and 291 ps, over the repair's target of 256 ps, so
repair put a BUFx3 and a BUFx6f 1 to 2 um behind their BUFx16f drivers.
The new nets then read as follows, at the worst SE pin at SS.

====================================================  ==============
Parasitics of net13080 and net13085                   Slew, ps
====================================================  ==============
Pin loads only, as repair saw them                    29.7, 25.3
Placement estimate                                    267, 212
Routed and extracted, R6's ECO                        402, 332
====================================================  ==============

The reroute did not detour them (177 um of wire against the frozen net's
171 um). With placement estimates the repair picks BUFx16f repeaters, and
the two worst pins still read 322.5 and 322.1 ps, because the incremental
global route put 137 of the new net's 178 um on M2 and M3, where the frozen
net ran 98 of 171 um on M4 and M5, and the update raises only M1 to M4.

The ECO stage now estimates every net from placement before repair, reads
the frozen SPEF over the estimates, and estimates again each net that the
replacement and the clock split changed. After the incremental global
route, a net driven by a new cell whose pins span more than 100 um gets
guides on M4 to M6 over its pins' box and a stack to each pin (three nets
on R6). Slew at SS then fell from 28 pins to 6, the frozen design's five
detour pins and ``wire1463/A`` (net ``net1455``, 44.9 um beyond its pins,
also a frozen detour). The worst SE pin read 219.7 ps.

2. Clock-pin slew
=================

The leaf ``clknet_1_0__leaf_u_regfile.g_descriptor[5].active_clk`` drives 14
registers over 85 um of wire from a BUFx12. Its wire is the frozen one, and
only the update's capacitance takes it from 59.8 to 63.7 ps at TT. The wire
sets the slew, so a larger driver does not reach the limit with margin:

==================  ===================
Leaf driver         Worst sink at TT
==================  ===================
BUFx12, as built    63.7 ps
BUFx16f             61.2 ps
BUFx16f in SLVT     60.3 ps
BUFx24 in SLVT      59.6 ps
==================  ===================

The ECO stage now times the frozen tree at TT with the new RC in a session
of its own and splits each leaf whose register clock pins exceed 54 ps
(the 60 ps limit less 10%): a copy of the leaf buffer, fed from the same
net, drives the far group of sinks from their centre. On R6 this is that
leaf alone. The clock-pin slew then read 43.4 ps at TT with no pin over,
and the ``[frozen]`` check passed without a new exception.

3. Figures
==========

===================================  ==============  ==================
Figure, R6's ECO                     As run          With the changes
===================================  ==============  ==================
Slew pins over at SS, TT             28, 13          6, 6
Clock-pin slew at TT                 63.7 ps         43.4 ps
Port skew ``clk`` at SS              47.4 ps         47.4 ps
Hold at FF                           +3.54 ps        +3.55 ps
Setup at SS                          -88.17 ps       -88.16 ps
===================================  ==============  ==================

The ECO stage itself, run on a copy of R6's frozen ``final.odb`` at three
threads, added 417 cells (R6: 303) and changed 1,607 nets (1,469), and its
estimate read -89.4 ps and -21.2 ns after repair (R6's zero-wire figures:
-87.4 ps and -11.4 ns).

4. Not checked
==============

The whole reroute was not run with the new stage. To route only the
changed nets, the trials cleared the guides of every other net, which left
55 router violations on untouched nets beside the new clock buffer; the
whole reroute keeps every guide. One trial route stopped with DRT-1231 on
``u_sector_tags.g_set[34].g_way[1].sequence_number[5]$_DFF_P_/SE``, a pin
not in ``repair(route_fresh_cells)``, and the ECO's reroute has no restart
for it. Placement estimates still read long scan enable nets about 1.3
times low, against the repair's 20% slew margin. The ECO of R7c's frozen
design has not been run.
