.. ============================================================================
.. r9_release_candidate.rst    Clean build of both levels before release
.. ============================================================================

=================================================
R9: clean build of both levels before the release
=================================================

R9 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
950e40d at eight threads, run in three parts (R9a to R9c) with trials
beside it. It is the first build with synthesis that repeats, the hold
repair kept off the clock-gate enables of inputs, and the repair after the
ECO's reroute. Its views give the committed hand-off files of the ECO.

1. How the run went
===================

Three commits were pulled into the clone while it ran, each before the
first stage that reads the files it changes: b734015 (repair margins)
during the power grid, 8423b2f (``signoff/pending`` emptied) during global
placement, and 6c5dcf0 (sorted macro derates in the written SDC) during the
tree. Every stage therefore ran on the contents of 6c5dcf0.

That build (R9a) gave SIGNOFF FAIL for the frozen design on one item of 28
checks:

::

    FAIL  clocks       15 of 16 items passed, 935 s
            fail port_skew/func/SS/clk: 0.052986 ns (at most 0.04545),
            u_l2_port.bank_write_data[14]$_DFF_P_/CLK at 0.3898, mean 0.4428;
            25 of 676 port registers over

The repair after routing had found 80 port registers early, up to 72.4 ps
(R8's were up to 50 ps), and put one BUFx2 before each, which takes about
19 ps. Commit 7d8fff7 makes the repair measure again after each round of
buffers and add one more to every register still early beyond the band
less its margin, at most four. The run was stopped during the ECO's reroute,
7d8fff7 was pulled, and the same ``make signoff`` was started again (R9b).
It reran the extraction after routing (its stamp reads the repair's
settings file, and the SPEF came out the same), the Vt swap and everything
from the repair after routing, and the whole ECO.

R9b's frozen design passed. Its ECO stage then moved three frozen gates
that its setup repair had sized up (``cells_moved 3``: ``_110184_`` OR5x1
to OR5x2, ``_110503_`` and ``_110558_`` OR4x1 to OR4x2, by 0.054, 0.054 and
0.63 um), which ``[frozen]`` forbids. Commit f4ae95e holds every frozen
cell at its origin in the ECO and gives a sized-up cell that does not fit
there its start size in its new Vt. Run R9c is ``make signoff`` of f4ae95e
in a fresh clone whose build folder held a copy of R9b's frozen stages: it
reran the extraction, the Vt swap and the repair after routing (whose
frozen behaviour the commit leaves alone), then the frozen sign-off, and
the whole ECO. R9c's frozen database came out identical to R9b's byte for
byte.

R9b's ECO sign-off, with the three gates excepted in an uncommitted copy
of the configuration, was ended by the out-of-memory killer after its
``[frozen]`` check had passed: R9c's frozen sign-off and ECO stage ran
beside it. It gave no verdict. The figures below are R9c's unless marked
otherwise.

2. Frozen design
================

Synthesis gave 76,842 cells (R8: 76,869), without the eight tie buffers of
kept wires whose order had changed from run to run. The flow's own figures
at SS are listed below against R8's.

==================================  ==============  ==============
Figure (flow's own, SS)             R8              R9
==================================  ==============  ==============
WNS, TNS after placement            -24.5, -0.24    -3.0, -0.09
WNS, TNS after the tree's repair     -65.9, -14.8    -65.9, -6.4
WNS, TNS after global route         -13.2, -0.06    -19.5, -0.07
Hold buffers, tree / global route   5,638 / 717     5,557 / 762
Detailed route time                 35 min          26 min
WNS after route, after Vt swap      -7.3, +4.0 ps   -8.0, +11.2 ps
Cells swapped to SLVT               53              140
==================================  ==============  ==============

The hold repairs held the nets from data inputs to clock-gate enables (117
to 119 nets) while they ran, and no hold buffer sat on the stem of
``sh_rsp_ready``. The repair after routing, with margins of 3 ps for setup
and 8 ps for hold (T14, T15), buffered the trunk register
``tags_miss_rst_n``, delayed 80 port registers with 158 buffers (74 with
two, 2 with three, 4 with one; this record first gave 172, a sum that the
counts and the 158 ``clkbuf_port_delay`` cells of R9c's netlist do not
bear out) and added 304 cells in all. Its detailed
route took 12 minutes with no violation and no DRT-1231 stop. Hold at FF
was 8.1 ps on estimates and 6.8 ps after the reroute.

The recording sign-off of R9c, like R9b's, gave SIGNOFF PASS with 28
checks passed (excerpt in ``r9_signoff.txt``). Every own check, the views'
checks and their self-test passed. The table
compares it with R8 and with R7c, whose layout the clean rebuild of cb12229
repeated.

=================================  ==============  ==============  =====================
Figure                             R7c             R8              R9c
=================================  ==============  ==============  =====================
Setup at SS, TNS                   +3.4 ps, 0      +4.0 ps, 0      +11.1 ps, 0
Setup at TT, FF                    n/a             n/a             +127.0, +173.7 ps
Hold at FF, TT, SS                 +2.3 ps         +5.3 ps         +6.8, +14.9, +22.5 ps
Pins over the slew limit           0 (284.6 ps)    0 (277.8 ps)    0 (254 ps)
Clock-pin slew at TT               49.0 ps         49.0 ps         40.0 ps
Port registers off the mean (SS)   0 (39.7 ps)     0 (38.7 ps)     0 (37.7 ps)
Static IR drop, VDD and VSS        2.67%, 2.39%    2.67%, 2.39%    2.67%, 2.37%
DRC rules beyond a stock block's   none            none            none
Cells routed, SLVT share           90,758, 10.3%   90,752, 10.3%   90,618, 10.4%
Cell area                          13,852 um2      13,851 um2      13,838 um2
Wire length                        714,482 um      714,553 um      710,896 um
Power at the workload (TT)         92.8 mW         92.8 mW         92.8 mW
=================================  ==============  ==============  =====================

R9a had the same setup and hold, and port registers up to 53.0 ps off the
mean. The worst setup path is now between registers
(``u_meta_cache.wait_read_pointer[1]`` to ``u_meta_cache.out_pass[80]``).
The input ``sh_rsp_ready`` reaches the result queue's gate enables with
+23.5 ps, where R8 had +4.0 ps. The worst hold path is
``u_decoder.parse_pass[24]`` to ``u_decoder.offset_pass[24]`` at FF.

3. ECO
======

The ECO stage on R9c's frozen layout replaced the 164 banned cells, and
took back the size of the three frozen gates that did not fit at their
origins, so that no frozen cell moved. Its own figures follow.

::

    cells_added                       182
    cells_resized                     175
    cells_moved                         0
    after repair                 slow max   wns      0.4 ps  tns        0.0 ps
    ECO routed, extracted        slow max   wns     -7.3 ps  tns      -18.1 ps
    ECO after Vt swap            slow max   wns     10.3 ps  tns        0.0 ps
    ECO routed, extracted        fast min   wns      7.5 ps  tns        0.0 ps

The whole reroute took 31 minutes. The new Vt swap stage swapped 292
cells. The repair after the reroute found setup above its margin, delayed
the port registers that the updated RC had moved out of the band less its
margin and added 55 cells, took back no size, and rerouted 90 nets in 12
minutes with no violation. Its figures were +10.3 ps and +7.5 ps.

The sign-off gave SIGNOFF PASS with 29 checks passed (excerpt in
``r9_eco_signoff.txt``), ``[frozen]`` with 0 changes in ports, pins, pin
order, outline and placement and no cell excepted. Every ECO check, the
views' checks and their self-tests passed.

=================================  ==================  =====================
Figure                             ECO of R8           ECO of R9c
=================================  ==================  =====================
Sign-off setup at SS               -0.3 ps             +10.3 ps
Setup at TT, FF                    n/a                 +133.1, +179.1 ps
Hold at FF, TT, SS                 +5.8 ps             +7.5, +14.4, +21.4 ps
Pins over the slew limit at SS     0 (280.4 ps)        0 (263.8 ps)
Clock-pin slew at TT               50.9 ps             41.6 ps
Port registers off the mean (SS)   0 (39.5 ps)         0 (35.5 ps)
Static IR drop, VDD and VSS        2.67%, 2.43%        2.68%, 2.40%
DRC rules beyond a stock block's   none                none
Frozen cells moved or excepted     0                   0
Cells routed, SLVT share           90,938, 10.8%       90,855, 10.7%
Cell area                          13,857 um2          13,848 um2
Power at the workload (TT)         93.4 mW             93.5 mW
=================================  ==================  =====================

4. Hand-off views
=================

``make handoff RUN=R9c`` copied the ECO's abstract, both timing models and
both mode constraints into ``handoff/velella_tex_eco``, with a note of the
run and commit. They are listed under ``[[rebuilt]]``, and ``signoff run
signoff/velella_tex_eco.toml --only rebuilt`` on R9c's build passed 5 of 5.
That shows only that the entries are read; the comparison means something
in the next clean run.

5. Not run and left open
========================

- R9 is not a release run. It ran in three parts, and trials, two CI dry
  runs and R9b's ECO ran beside it. The release is one clean ``make
  signoff`` of a commit that holds the committed views.
- The same netlist and layout from a clean run at eight threads is
  expected from R9c's identical frozen database and from three syntheses
  that agreed, and has not been shown by a clean rebuild of f4ae95e.
- R9b's ECO sign-off was ended by the out-of-memory killer, with R9c's
  frozen sign-off and ECO stage beside it.
- The tree stage left 79 port registers outside the band at SS (up to
  74.1 ps early), which the repair after routing mended with 172 buffers.

