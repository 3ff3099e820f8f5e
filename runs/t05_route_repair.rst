.. ============================================================================
.. t05_route_repair.rst    Repair with rerouting on R4's routed database
.. ============================================================================

=======================================
T05: repair with rerouting on R4
=======================================

A repair stage with rerouting was tried on a copy of R4's ``routed.odb`` at
four threads. It extracted parasitics in a session of its own, which matched
the sign-off exactly (-181.1 ps), then repaired slew, setup by sizing and Vt
only, and hold, legalized only the changed cells with the others locked,
destroyed the wires of nets whose pins changed or moved and rerouted
incrementally. No repaired layout came out of it.

=====================  ===========  ===================
Figure                 R4           After repair, est.
=====================  ===========  ===================
Setup WNS at SS        -181.1 ps    -94.1 ps
Setup TNS at SS        -54.2 ns     -20.9 ns
Hold at FF             -89.9 ps     +5.0 ps
Hold at SS             -68.5 ps     +15.0 ps
Slew misses at SS      110          0
=====================  ===========  ===================

The repair added 1,548 cells (403 slew buffers and 1,145 hold buffers, most
at the tag macros' ``ce_in``), resized 415 and changed the Vt of 1,302; cells
moved at most 22.4 um. Its steps took 1.1 minutes of extraction, 2.9 of
loading, 1.3 of slew repair, 5.9 of setup repair, 2.1 of hold repair, 0.7 of
legalization and 2.1 of incremental global route.

Detailed routing then took 43 minutes and stopped:

::

    pin access                 11.2 min
    iteration 0                17.6 min   36,355 violations
    iteration 1                12,854 violations at 90%
    [ERROR DRT-1231] ... u_sector_tags.set_pointers[73] SE

The router recomputes pin access for every cell type and sweeps the whole
die in its first iterations, so an ECO route costs as much as a full one.
``global_route -end_incremental`` also destroyed the wires of every net on a
cell whose Vt was swapped, so 2,117 nets meant for rerouting became 7,683.
DRT-1231 hit a pin whose cell, neighbours and net were unchanged, and each
retry repeats pin access. A later version cut the nets to reroute to 4,087
by swapping Vt before incremental global routing starts; its routing was not
run. The flow keeps the Vt swap after routing, which needs no routing, and
leaves the hold and slew repair with rerouting open.
