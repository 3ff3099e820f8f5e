.. ============================================================================
.. t14_flow_signoff_slack.rst    Flow slack against sign-off slack
.. ============================================================================

=====================================================
T14: flow timing against sign-off timing by endpoint
=====================================================

The repair after routing stops on the flow's own timing, so its margins
must cover whatever the flow reads better than the sign-off. This trial
compared the two, endpoint by endpoint, on the routed layouts of runs R7c
and R8 and on the ECOs of both (R8's ECO and R7d). Only the functional mode
was compared, setup at SS and hold at FF. Slacks are in ps.

1. Cause
========

On the same netlist and parasitics, the flow and the sign-off differ for
two reasons, and both come from the flow timing the slow and fast corners
in one session.

The first reason moves port paths only. The constraints count every input
and output delay of a clock from one reference register, the register
whose clock arrival lies nearest the mean. With two corners in the session
that register is chosen over both corners, while the sign-off times one
corner per session and chooses it at that corner alone. In R8's frozen
layout at SS, for example, the flow took
``u_addr_gen.skid_descriptor[77]`` for ``clk`` and the sign-off took
``u_decoder.parse_texel[20]``. Each clock's port paths then move together,
inputs one way and outputs the other. In the worst 300 endpoints the
flow read them up to 0.95 ps better for setup and 0.72 ps better for hold
(both R7c), and over every endpoint up to 1.24 ps (R7d's ECO, setup).

The second reason touches hold at FF only. The FF and SS libraries give
XNOR2x2 and six other RVT cells different arc sets. For XNOR2x2 the FF
library lists six arcs at pin Y and the SS library four, the extra ones
unconditional arcs from each input. The flow's session reports the
mismatch while it links the corners:

::

    [WARNING STA-1111] cell asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XNOR2x2_ASAP7_75t_R B -> Y timing group combinational not found in cell asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120/XNOR2x2_ASAP7_75t_R.

On R8's frozen layout, arc ``_075169_`` (XNOR2x2, B rise to Y fall) came
out at 23.52 ps in the flow and 17.72 ps in the sign-off, at the same slew
(10.80 ps) and load (0.809 fF). About 330 to 400 register-to-register hold
endpoints per layout read up to 5.81 ps better in the flow. Every one of
them had at least 40 ps of hold slack in the sign-off, and none is among
the worst 300. Setup at SS is untouched, and all 29,741 register-path setup
endpoints of R8 agree to 0.005 ps.

Extraction plays no part. The flow's SPEF and the sign-off's differ only
in the header date, the name map entries of the fill cells and, in the
ECO, the names of the Vt-swapped cells. The 5% derate is in the functional
constraints, which both sides read. When R8's frozen flow session was split
into one session per corner and otherwise left as it was, it chose the
sign-off's reference registers and matched the sign-off at all 31,427
endpoints to 0.0000 ps.

2. Figures
==========

The table compares, on each layout, the union of the worst 300 endpoints
of each side. The largest difference is flow minus sign-off, so a positive
value is the flow reading better. Port paths start or end at a port.

=========  =====  ========  ========  ======  ========  ====================  ================
Layout     Check  Compared  Sign-off  Flow    Largest   Port paths            Register paths
=========  =====  ========  ========  ======  ========  ====================  ================
R7c        Setup  300       3.37      4.32    +0.95     +0.95 (25)            0.00 (275)
R7c        Hold   302       2.28      3.00    +0.72     +0.01 to +0.72 (46)   0.00 (256)
R8         Setup  300       4.02      4.51    +0.49     +0.49 (25)            0.00 (275)
R8         Hold   300       5.25      5.51    +0.25     -0.03 to +0.25 (45)   0.00 (255)
R8 ECO     Setup  300       -0.31     -1.21   0.00      -0.91 (23)            0.00 (277)
R8 ECO     Hold   303       5.79      5.52    0.00      -0.26 to -0.04 (52)   0.00 (251)
R7d ECO    Setup  301       -0.44     -1.68   0.00      -1.24 (23)            0.00 (278)
R7d ECO    Hold   301       3.89      3.79    0.00      -0.18 to -0.10 (59)   0.00 (242)
=========  =====  ========  ========  ======  ========  ====================  ================

Over every endpoint, the largest differences in the flow's favour were as
follows. The hold figures are the register paths of the second reason.

=========  ============  ============
Layout     Setup         Hold
=========  ============  ============
R7c        +0.95         +5.80
R8         +0.60         +5.81
R8 ECO     +0.91         +5.81
R7d ECO    +1.24         +5.81
=========  ============  ============

The flow-side worst slacks equal the flow's own logs: ``Figures repaired``
of the repair's check (R8 4.5 and 5.5 ps, R7c 4.3 and 3.0 ps) and the ECO's
finishing figures after its Vt swap (R8 -1.2 and 5.5 ps, R7d -1.7 and 3.8
ps). The sign-off worst slacks equal the sign-off's report in every row.

3. Margins
==========

The repair after routing now stops at 3 ps of setup slack and 8 ps of hold
slack over zero (``repair(setup_margin)`` and ``repair(hold_margin)`` in
``flow/settings_repair.tcl``). They are derived as below.

======================================================  =======  =======
Part of the margin                                      Setup    Hold
======================================================  =======  =======
Flow against sign-off, port paths (this trial)          1.5 ps   1.0 ps
Lost in the reroute after repair (R8's ECO, R7c)        1.3 ps   2.3 ps
Kept for the chip's flat timing                         0        5.0 ps
Sum                                                     2.8 ps   8.3 ps
Setting                                                 3 ps     8 ps
======================================================  =======  =======

The port-path shift has no fixed sign and reached 1.24 ps, so setup gets
1.5 ps. Hold gets 1.0 ps, which covers the 0.72 ps seen in every layout.
No margin is set for the hold difference of the XNOR-type arcs, which was
seen only at 40 ps of slack or more. Timing hold in a session with the
fast corner alone would remove it.

4. What was run
===============

The first measurement took the sign-off's side from sessions that repeated
the sign-off's timing of each corner. Those sessions gave the sign-off's
worst slack exactly in all eight rows and agreed with the sign-off's own
endpoint report (``timing/func/<corner>/sta.tsv`` of its output folder)
at every one of the 31,427 endpoints to 0.0005 ps, its rounding. The flow
side was one session with both corners, as the repair's check opens a
routed database. R7c has no ``repaired.odb`` left, so its flow side is
``final.odb`` with an extraction made as the repair makes it. The ECO rows
are ``final.odb`` with ``eco_routed.spef``, because both ECOs ran before the
ECO's own repair after routing existed.

The committed tool, ``make compare-slack`` (``flow/compare_slack.py``),
reads the sign-off's side from that endpoint report, SS for setup and FF
for hold, and times only the flow's side. It opens the database with
``open_routed_corners`` and the flow's SPEF. It stops on a missing file, an
unreadable line, endpoints that do not overlap or a failed session. It ran
at commit 3753842 in a fresh clone whose build folder linked R8's files,
first on a sign-off folder without endpoint reports:

::

    compare_slack: sign-off endpoint report .../build/signoff/no_report/timing/func/SS/sta.tsv is missing
    make: *** [Makefile:268: compare-slack] Error 1

and then on R8's frozen ``repaired.odb`` and ``repaired.spef`` against
``build/signoff/full``, in 1.6 minutes at four threads (lines from its
output):

::

    Setup at SS
      Sign-off worst slack                4.02 ps (report.json 4.02 ps)
      Flow worst slack                    4.51 ps
      Flow - sign-off, port paths         mean  +0.49  max  +0.49  min  +0.49 ps (25)
    Hold at FF
      Sign-off worst slack                5.25 ps (report.json 5.25 ps)
      Flow worst slack                    5.51 ps
      All endpoints, register paths       +0.00 to +5.81 ps, 396 of 30487 moved, the lowest at 41.51 ps
    Largest flow - sign-off in the worst 300: setup +0.49 ps, hold +0.25 ps

Its runs on R8's ``final.odb`` (with fill) and on R8's ECO gave the R8 and
R8 ECO rows of section 2 again.

5. Not checked
==============

The shift mode, TT and hold at SS were not compared. The margins cover the
difference on routed, extracted data only. The ECO's first repair times on
placement estimates, and its gap to the routed result was not measured
here. No ECO with the new repair stage and its ``eco_repaired.spef`` was
compared, and the tool was not run on R7c or R7d.
