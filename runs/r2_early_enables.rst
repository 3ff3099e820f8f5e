.. ============================================================================
.. r2_early_enables.rst    Clock-gate enable changes through the back end
.. ============================================================================

=========================================
R2: early clock-gate enables, back end
=========================================

This run is ``make gds BUILD_DIR=build/r2 THREADS=8`` on commit 6a78877, whose
RTL opens the clock gates on early, coarse enables (per-unit copies of the
registered reset, fine conditions held at the registers' inputs). The flow is
that of commit 353d6af. It shared the machine with R1's detailed routing and
sign-off. At the time of this record it had passed the global route stage's
setup repair; its detailed routing had not run.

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
=================================  ============  ============

The enables no longer lead: after the tree stage the worst endpoints were
register paths, and after global-route repair the worst is the result queue's
head register, whose data come from the filter at the south end of the
central channel across the die to the queue beside the west pins. That wire
cost 110 to 150 ps on every cycle-13 path in the filter's placement runs, and
R1's placement happened to put the two closer. The address generator's
request descriptor gate still missed by 79 ps after the tree in the
measurement of commit 6a78877.

Not yet known: detailed routing, the sign-off figures and IR drop of this
RTL. The result queue needs a place beside the filter before RTL freeze,
since the 15-cycle latency leaves no cycle for another register, while its
output to the west pins has the port budget of 55% of the cycle to spare.
