.. ============================================================================
.. t07_kit_update_eco.rst    Kit-update ECO on R5b's final database
.. ============================================================================

=============================
T07: kit-update ECO on R5b
=============================

The kit-update ECO of the specification, section 8.4 (Kit update), ran on a
copy of R5b's build folder, so that ``make eco`` read R5b's ``final.odb`` as
the frozen database. Every stage ran at four threads. The updated kit
(``make kit-eco``) marks 333 cells dont_use in 45 libraries and raises the
capacitance of M1 to M4 by 12%.

1. Frozen design on the new RC
==============================

The frozen layout was timed by the ECO's sign-off configuration with its
layout folder set to the frozen build (``-D layout=build/velella_tex --only
timing``, then ``--only power,ir``). Setup at SS lost 13.8 ps and 123
endpoints on the new RC, hold was almost unchanged, and the slew misses at
SS rose from 119 to 328 pins:

::

    fail setup/func/SS: -0.099039 ns (at least 0), u_addr_gen.out_pass[52]$_DFF_P_/QN
         to u_meta_cache.victim[3]$_SDFFE_PP0P_/D; 388 of 31224 endpoints miss, by 13.81 ns in all
    fail slew/func/SS: 328 pins over; worst _078522_/A2 0.4614 ns (at most 0.32)
    fail slew/func/TT: 190.22 ps (at most 60), u_regfile.g_descriptor[3].meta_q[21]$_DFF_P_/CLK

The ECO's own extraction of the frozen layout (``eco_extract``) read the same
setup slack, -99.0 ps, and +2.9 ps of hold at FF.

2. Replacement and repair
=========================

R5b holds 164 banned instances, all AOI211x1 and AOI221x1 in RVT and SLVT.
Each became two cells by the decomposition table, and the 164 new cells were
legalized with every other cell locked, moving at most 0.8 um. Slew repair
then added 199 buffers on 166 nets, and setup repair resized 383 cells (143
up in drive, 240 in Vt), cloned 2 and swapped 133 pins, with buffer removal
off. Hold needed no buffer. Setup by the ECO's own timing went from -99.3 ps
after the replacement to -71.6 ps after repair. The 61 cells that grew were
moved by legalization, at most 6.7 um. The wires of 1,571 nets whose pins
changed or moved were destroyed and those nets were routed again by the
incremental global route.

3. Detailed route
=================

On R4's database the ECO's detailed route kept the frozen wires of every
unchanged net and did not finish. Its log shows that it was a full route: it
read 1,143,395 guides (1,138,341 in R5b's own route), its track assignment
took 517,361 vertical wires (513,327), and its first iteration lasted as long
as R5b's and ended with about as many violations, but with three to ten times
the shorts on M3 to M5:

::

    R4 ECO, iteration 0     Number of violations = 32485   Short M3 5347  M4 2129  M5 1306
    R5b,    iteration 0     Number of violations = 35079   Short M3  511  M4  323  M5  148
    R4 ECO, iteration 1     Completing 80% with 10431 violations
    [ERROR DRT-1231] Pin u_sector_tags.set_pointers\[73\]$_SDFFE_PN0P_/SE does not have access point

The incremental global route leaves a guide on every net, and the detailed
router routed every guided net again, so the kept wires were only obstacles
to the new ones. DRT-1231 then hit a pin of an unchanged flop. The stage's
retry, which was to destroy the wires of the nets at the pin named in the
error, found none ("destroying the wires of 0 more nets") and started pin
access again.

The ECO's route stage therefore destroys the signal wires of every net
(91,527) and keeps the guides, so that unchanged nets follow their frozen
topology. The routed database is extracted in a session of its own with one
corner and the cuts' resistance, and a last stage swaps Vt on the failing
paths as the frozen flow does after routing, then fills and writes the views.

On R5b's ECO the route converged like R5b's own route and ended with no
violation. Detailed routing took 63 minutes at four threads (R5b: 43
minutes at six), 9.4 of them in pin access, and the stage 74 minutes with
loading and saving:

::

    iteration 0     Number of violations = 35890    20.5 min
    iteration 1     Number of violations = 6565     20.5 min
    iteration 2     Number of violations = 5160     13.7 min
    iteration 3     Number of violations = 303       6.0 min
    iteration 4     Number of violations = 13
    iteration 7     Number of violations = 0

4. Figures
==========

The figures of the frozen design on the old and new RC and of the ECO on
the new RC are listed below. The frozen design on the old RC is R5b's
sign-off.

==============================  ==============  ==============  ==============
Figure                          Frozen, old RC  Frozen, new RC  ECO, new RC
==============================  ==============  ==============  ==============
Setup WNS at SS                 -85.2 ps        -99.0 ps        -108.6 ps
Setup TNS at SS                 -9.16 ns        -13.81 ns       -13.09 ns
Endpoints missing setup         265             388             264
Hold at FF                      +3.8 ps         +2.9 ps         +2.5 ps
Pins over the slew limit (SS)   119             328             1
Pins over the slew limit (TT)   2               2               0
Clock-pin slew at TT, pins      177.6 ps, 20    190.2 ps, 20    191.7 ps, 20
Cells                           92,448          92,448          92,813
Cell area                       14,169.7 um2    14,169.7 um2    14,192.1 um2
SLVT share                      19.1%           19.1%           21.0%
Static IR drop, VDD and VSS     4.77%, 6.96%    4.77%, 7.02%    4.77%, 7.04%
Power                           98.7 mW         99.4 mW         99.6 mW
Router violations               0               0               0
Banned instances                164             164             0
==============================  ==============  ==============  ==============

The ECO's changes, by the sign-off's ``frozen`` check, and its stage times
at four threads are listed below.

=================================  ===========
Change or stage                    Figure
=================================  ===========
Cells added                        365
Cells removed                      0
Cells resized (sizing and Vt)      1,909
Cells moved                        61
Nets rerouted                      54,921
Kit update                         under 1 min
Frozen extraction (eco_extract)    100 s
Replacement, repair, global route  390 s
Detailed route (eco_route)         4,452 s
Extraction (eco_route_extract)     57 s
Vt swap, fill, views (eco_finish)  194 s
GDS                                16 s
Sign-off                           27 min
=================================  ===========

5. Open
=======

The ECO's sign-off (``signoff run signoff/velella_tex_eco.toml``) ended in
SIGNOFF FAIL with 25 checks passed, among them equivalence with the frozen
synthesis, frozen, routing, DRC, LVS, gate simulation and power. The ECO's
own checks (``make eco-checks``) passed, each with its planted fault failing,
and the ECO netlist holds no banned cell. The frozen flow's target check
(``make check-targets``) on the ECO's ``final.odb`` passed, with no signal
net on a reserved M7 track. What failed is listed below:

::

    fail setup/func/SS: -0.10861 ns (at least 0), u_addr_gen.out_pass[51]$_DFF_P_/QN
         to u_meta_cache.victim[3]$_SDFFE_PP0P_/D; 264 of 31224 endpoints miss, by 13.09 ns in all
    fail slew/func/SS: 1 pins over; worst u_regfile.g_descriptor[7].height_m1_q[3]$_DFF_P_/SI 0.3319 ns
    fail slew/func/TT: 191.72 ps (at most 60), u_regfile.g_descriptor[3].meta_q[21]$_DFF_P_/CLK
    fail drop/VDD: 4.773 % (at most 3)
    fail drop/VSS: 7.0449 % (at most 3)
    error run: runs/signoff.csv has no row for velella_tex_eco

The setup miss is the frozen design's path from the address generator to the
metadata cache's victim registers. Every logic cell on it is already SLVT,
and the Vt swap after routing reached its 21% stop without moving the worst
slack. The new wires of the rerouted nets made it 9.6 ps worse than the
frozen layout on the new RC, while TNS improved by 0.7 ns. The one slew miss
is a scan-chain hop from ``width_m1_q[2]`` to the next register on another
gated clock branch, driven by an SDFHx1. Its net was rerouted with every
other net, and no slew repair follows the detailed route. Clock-pin slew and
IR drop are the frozen design's misses, which the ECO leaves about as they
were. The record row needs a run with ``--record``.

Rerouting every net makes the wire changes large (54,921 nets by the
sign-off, against 1,571 whose pins changed) and costs a full detailed route
each time. A route of the changed nets alone needs the router to leave the
wires of unguided nets in place, which was not tried.
