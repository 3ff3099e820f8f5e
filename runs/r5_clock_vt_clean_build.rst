.. ============================================================================
.. r5_clock_vt_clean_build.rst    Clean builds with the new trees and Vt swap
.. ============================================================================

===============================================
R5: clean builds with the new trees and Vt swap
===============================================

Two clean ``make signoff`` runs started together from fresh clones, on the
frozen RTL of commit 6a78877 and the fixed outline of 163.080 um x 211.950
um. Both carry the clock trees of trial T02 (gate copies, gate clusters,
macros on the nearest leaf driver, tree drivers held during repair), the
placement wire estimate of trial T04 (signal capacitance 0.1872 fF/um), hold
repair in global route's second round, and the Vt swap after routing on
extracted parasitics. R5a (commit 58eefa8, ``THREADS=8``) also carries the
denser power grid of trial T03; R5b (commit 47c61f7, ``THREADS=6``) keeps R4's
grid.

R5a was stopped after 45 minutes in global route's first incremental
reroute, which had not finished. Its hold repair there had started from -150.7
ps, against -113.2 ps in R5b, and its tree repair ended at -120.1 ps and TNS
-52.8 ns against R5b's -94.2 ps and -27.8 ns, on 3.9% less row area. R5b
went through to the end of the own checks in about 2 h 45 min; its sign-off
excerpt is ``r5_signoff.txt``.

=================================  ============  ============
Figure                             R4            R5b
=================================  ============  ============
WNS at detailed placement          -96.2 ps      -55.6 ps
WNS after the tree's repair        -113.6 ps     -94.2 ps
WNS at the start of global route   -365.6 ps     -230.7 ps
WNS after global route             -170.0 ps     -197.2 ps
Worst hold after global route      -76.6 ps      +7.5 ps
WNS routed, before the Vt swap     -181.1 ps     -246.7 ps
TNS routed, before the Vt swap     -54.2 ns      -25.8 ns
Sign-off setup at SS               -181 ps       -85.2 ps
Sign-off setup TNS at SS           -54.2 ns      -9.16 ns
Endpoints missing setup            1,238         265
Sign-off hold (worst, FF)          -89.9 ps      +3.8 ps
Output budgets                     -1.0 ps       pass
Pins over the slew limit (SS, TT)  110, 0        119, 2
Port registers off the mean (SS)   1             0
Clock-pin slew at TT               175 ps, 131   177.6 ps, 20
Static IR drop, VDD and VSS        5.04%, 6.26%  4.77%, 6.96%
Cells routed, SLVT share           94,744, 15.4% 92,448, 19.1%
Power                              96.8 mW       98.7 mW
Global route, detailed route       39, 34 min    46, 51 min
Sign-off checks passed             24            24
=================================  ============  ============

The Vt swap after routing took 3,953 cells to SLVT in four rounds (-246.7 to
-85.2 ps by its own timing, which equals the sign-off's), and none went back
for hold. The sign-off's worst path now runs from ``u_addr_gen.out_pass`` to
the metadata cache's ``victim`` registers, across the west bank column, as
trial T04 found. Hold, the output budgets and the port registers pass, and
their pending rows were removed. DRC, LVS, routing (0 violations),
equivalence with the gate copies, gate-level simulation and the function
checks pass; the own checks passed with their planted faults failing.

The tree's clock report after its repair (placement estimates) gives ``clk``
free registers at 420.0 ps and gated ones at 430.5 ps on average at SS
(spread 96.2 ps), 254.3 and 265.3 ps at FF, ``ctrl_clk`` at 430.1 ps, and
clock-pin slew at TT of 36.6 ps at most. The same report on the final
database extracts in its own session without the cuts' resistance and reads
15.9 ps of clock-pin slew where the sign-off reads 177.6 ps, so its routed
figures are not used.

Open after R5b: setup (-85.2 ps), slew on 119 pins, clock-pin slew on 20
descriptor registers at TT, and IR drop on the old grid. The denser grid
needs a run whose global route converges, and the repair with rerouting of
trial T05 is not in the flow.

A second sign-off of R5b's layout, with the renewed pending list and
``--record``, gave SIGNOFF OPEN with 24 checks passed and wrote
``signoff.csv``.
