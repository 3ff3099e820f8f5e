.. ============================================================================
.. runs.rst    Table of flow runs
.. ============================================================================

==========
Flow runs
==========

Each run that decided something is listed below with its record. Timing is at
SS with ideal clocks. DRC is not counted before routing.

=====  ========================  ==============  =======  =======  ======  ========  =====  ===========
Run    Commit                    Stage reached   WNS ps   TNS ns   Hold    Overflow  DRC    Area um2
=====  ========================  ==============  =======  =======  ======  ========  =====  ===========
S01    eadfe83 and working tree  Synthesis       n/a      n/a      n/a     n/a       n/a    11,340
P01    8ba0bdd and working tree  Placement       -353.6   -307.5   +8.8    not run   n/a    12,476
P02    7920adf                   Placement       -68.4    -4.7     +7.2    0         n/a    12,785
=====  ========================  ==============  =======  =======  ======  ========  =====  ===========

Area is standard-cell area without the 6,999 um2 of macros. Each run has a
record of its own name: S01, first synthesis and lane count; P01, first
placement at SS; P02, placement with timing repair.
