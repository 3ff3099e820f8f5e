.. ============================================================================
.. r4_grid_fix_clean_build.rst    Clean build with the macro stack fix
.. ============================================================================

=====================================
R4: clean build with the stack fix
=====================================

This run is ``make signoff`` with ``THREADS=8`` in a fresh clone of commit
16c0849, from an empty environment (no ``TERM``), on the frozen RTL of
commit 6a78877. It differs from R3 only in the macro stacks of commit
b989632: seven columns centred on the strap, single V6 and V7 vias inside
the V5 and V8 pads, and stacks off the track grid back to one column. The
clone carried that commit's pending list, written for R2, so the sign-off
also reports rows with nothing under them; the excerpt is ``r4_signoff.txt``.
The figures in ``signoff.csv`` remain R3's.

=================================  ============  ============
Figure                             R3            R4
=================================  ============  ============
WNS after the tree stage           -121.8 ps     -113.6 ps
WNS after global route             -178.5 ps     -170.0 ps
Global route stage                 56 min        39 min
Detailed routing                   41 min        34 min
Sign-off setup at SS               -150 ps       -181 ps
Sign-off setup TNS at SS           -49.7 ns      -54.2 ns
Sign-off hold (worst, FF)          -85.1 ps      -89.9 ps
Pins over the slew limit at SS     316           110
Port registers off the mean (SS)   116           1
Static IR drop, VDD and VSS        5.79%, 6.03%  5.04%, 6.26%
DRC markers                        1,022         0
Sign-off checks passed             23            24
=================================  ============  ============

The deck finds nothing on the stacks any more, and LVS, routing (0
violations), equivalence and the function checks pass as in R3. Timing moved
within the spread that a changed grid gives placement and routing: the
worst setup path is now a decoder register path, and one output
(``sh_req_ready``) misses setup at SS by 1.0 ps. The own checks run by
``make signoff`` all passed, their planted faults failed as they should, and
``check-targets`` found SLVT at 15.4% of 94,744 cells.
