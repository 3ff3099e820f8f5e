.. ============================================================================
.. r2_early_enables.rst    Clock-gate enable changes through the back end
.. ============================================================================

=========================================
R2: early clock-gate enables, back end
=========================================

This run is ``make gds BUILD_DIR=build/r2 THREADS=8`` on commit 6a78877, whose
RTL opens the clock gates on early, coarse enables (per-unit copies of the
registered reset, fine conditions held at the registers' inputs). The flow is
that of commit 353d6af, with the fill of commit e03ca49. It shared the
machine with R1's detailed routing and sign-off. It reached GDS, and
``signoff run signoff/velella_tex.toml --record`` ran every check on it; the
excerpt is ``r2_signoff.txt``.

Synthesis gave 76,869 cells (R1: 76,190) and 164 instances that the kit
update bans (R1: 145). The trees' mean register arrival at SS was 546 ps for
clk (R1: 529 ps), with ctrl_clk brought to it by root buffers as before.

=================================  ============  ============
Figure                             R1            R2
=================================  ============  ============
WNS after the tree, before repair  -290.0 ps     -206.2 ps
TNS after the tree, before repair  -92.2 ns      -146.6 ns
Hold buffers in the tree stage     9,014         9,639
WNS after the tree stage           -180.8 ps     -117.3 ps
TNS after the tree stage           -61.6 ns      -52.0 ns
Global route extra iterations      16            9           
Global route time                  9 min 35 s    3 min 42 s
WNS after global-route repair      -152.0 ps     -197.3 ps
Hold endpoints at global route     744           987
Detailed routing                   28 min 39 s   25 min 0 s
Wire length                        1,053,534 um  985,818 um
Sign-off setup at SS               -380 ps       -353 ps
Sign-off setup TNS at SS           -59.3 ns      -71.8 ns
Sign-off setup at TT               -56.6 ps      met
Sign-off hold (worst, FF)          -10.4 ps      -11.2 ps
Pins over the slew limit at SS     435           461
Port registers off the mean        30            1
Static IR drop, VDD and VSS        26.9%, 10.1%  27.0%, 11.0%
Power at the workload              96.8 mW       96.0 mW
Sign-off checks passed             22            24
=================================  ============  ============

The enables no longer lead: after the tree stage the worst endpoints were
register paths, and after global-route repair the worst is the result queue's
head register, whose data come from the filter at the south end of the
central channel across the die to the queue beside the west pins. That wire
cost 110 to 150 ps on every cycle-13 path in the filter's placement runs, and
R1's placement happened to put the two closer. The address generator's
request descriptor gate still missed by 79 ps after the tree in the
measurement of commit 6a78877.

R2's sign-off gave SIGNOFF FAIL with 24 checks passed. Setup and hold
(slack) and slew, capacitance and port buffers (electrical) fail; IR drop and
clocks fail only on items already listed. The worst setup path is again a
decoder path behind a long net over the slew limit, so the missing repair
stage on the routed database, not the enables, sets the figure. The port
registers now meet their clock-arrival bound but for one reset copy (46.5
against 45.5 ps). Own checks on this run: ``make check-targets`` on
``final.odb`` passed every item (SLVT 14.2%), ``make check-scan-flush`` on
``final.v`` passed all 8 chains (14,694 flops), and ``make check-bumps``
passed on its grid.

The result queue needs a place beside the filter before RTL freeze, since
the 15-cycle latency leaves no cycle for another register, while its output
to the west pins has the port budget of 55% of the cycle to spare.
