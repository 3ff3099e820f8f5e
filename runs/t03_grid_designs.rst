.. ============================================================================
.. t03_grid_designs.rst    Power grid designs for static IR drop
.. ============================================================================

=================================
T03: power grid designs
=================================

Run R4 read a static IR drop of 5.04% on VDD and 6.26% on VSS against 3%,
both at the west macro column. The sign-off's own IR netlist of R4, solved
again in ngspice, gave back its figures (35.3 mV and 43.8 mV of a 0.7 V
supply at the power corner) and the drop along the worst paths below.

===========================================  ==================  ==================
Point on the path                            VDD (mV)            VSS (mV)
===========================================  ==================  ==================
Bump                                         700.0               0
M9 strap under the bump                      699.7               1.9
M8, at the next strap west                   690.4               24.4
M9 strap over the stack                      685.4               27.8
M7                                           684.3               28.6
Rail at the stack                            679.4               32.5
Worst cell                                   664.7               43.9
===========================================  ==================  ==================

About 40 um on the west side has no bump column, so its current runs
sideways over M8 straps 0.36 um wide and over rails that end at the macro
edges. Each stack from M9 to the rails costs 5 to 6 mV. The metadata macro
loses 19 mV along its 0.096 um M4 pins, since the analysis draws a macro's
current at its centre. With the requirement's macro powers alone instead of
the sign-off's (the limits' macro power added to each macro's Liberty
power), the same analysis reads 4.75% and 5.43%.

Designs
=======

Each design was grafted into R4's final database, its cells legalized into
the remaining rows, and judged with the sign-off's IR script. The harness
agreed with ``signoff run --only ir`` on design B (3.158% and 3.586%).

=====  ===============================================  =============  ==================  =========================
Name   Grid                                             Sign-off       Requirement macro   Cost
                                                        VDD / VSS      powers, VDD / VSS
=====  ===============================================  =============  ==================  =========================
R4     M9 1.6 um every 12.672 um, M8 every 21.6 um      5.04 / 6.26    4.75 / 5.43
A      M9 1.6 um every 6.336 um on each net             3.21 / 3.89    3.03 / 3.33         more M3, M5, M7 stacks
B      A at 1.8 um, first strap at the west edge        3.16 / 3.59    2.64 / 2.89         M7 tracks touched 68 to 141
C      B with M8 every 10.8 um on each net              2.73 / 2.62    2.10 / 1.92         214 row segments removed
=====  ===============================================  =============  ==================  =========================

Design C is in the flow from commit ee13f0c. Its rows hold 3.9% less area,
so cells fill about 61.5% of the rows instead of 59%. A global route from
R4's ``cts.odb`` with C's grid had no overflow on any layer (M3 64.8%, M5
43.5%, M7 17.9% used), though its cells still stood in the removed rows.
M9 cannot go wider than 1.8 um: from 1.805 um pdngen wants two cuts per layer
and drops every rail stack, and the deck allows 2 um at most. M8 cannot go
wider than 0.36 um without its spacing class cutting the next rails' stacks,
so it gets more straps instead. The pdn stage takes about 15 minutes with C,
mostly in moving 1,109 stacks onto free M7 tracks, and 95 macro stacks that
found no free track are removed.

Unexplained: M9 at 1.6 um from offset 0.8 with the denser M8 read 5.48% at a
tag macro, where the analysis's model skipped three V8 vias that the
database has. Design C does not show it.
