.. ============================================================================
.. t19_ci_lanes.rst    CI in two lanes: a clean run and its step times
.. ============================================================================

=========================================
T19: CI in two lanes, a clean run's times
=========================================

T19 ran ``bash .ci/run`` in a fresh clone of commit 2ba902f with an empty
home folder (``env -i``), from 18:31:13 to 18:55:47 UTC on 26 December
2026. All 22 steps passed in 24 min 34 s. The run shared the machine with
run B05, which was routing and repairing B at eight threads on the same
cores (load average 7.1 at the end of the run), so a run alone should be a
little shorter.

The files that CI reads differ from release 1.2's commit 09361e0 in two
places: 2ba902f still carried the M8 bars of record T18 in
``flow/pdn.tcl`` and ``flow/settings_b.tcl`` with their bump file, which
B's flow to placement drew in its grid stage, and the Makefile's
``signoff-release``, which CI does not run, has changed since. A second
clean run, of commit 44389a8, whose CI files equal the landing commit's
(the commits after it change records and documents only), ran alone on the
machine from 23:17:40 to 23:43:51 UTC and passed all 22 steps in 26 min
11 s (section 3).

1. Lanes
========

The run copies both kits and then starts two lanes, each pinned to cores
of its own: release 1.1's flow with its early sign-off, the ECO's early
sign-off and the target checks on cores 0 to 7 at eight threads, and the
function checks followed by B's flow, early sign-off and target checks on
cores 8 to 14 at seven threads. The step times are listed below in the
order the summary prints them.

====================================================  ======  ==========
Step                                                  Result  Wall
====================================================  ======  ==========
Kit copies, as installed and updated                  pass    17 s
Model tests                                           pass    0 s
Four-state reset                                      pass    2 s
Four-state reset on a bad input                       pass    1 s
Kit update on a bad input                             pass    0 s
Decompositions                                        pass    3 s
Decompositions on a bad input                         pass    4 s
Eighths bound of B's decoder                          pass    12 s
Eighths bound on a bad input                          pass    8 s
Sign-off function                                     pass    3 min 11 s
Sign-off function of derivative B                     pass    4 min 05 s
Four-state reset of derivative B                      pass    1 s
Four-state reset of derivative B on a bad input       pass    2 s
Flow to placement of derivative B                     pass    9 min 26 s
Sign-off early of derivative B                        pass    1 min 15 s
Floorplan and scan targets of derivative B            pass    13 s
Target check of derivative B on a bad input           pass    39 s
Flow to placement                                     pass    22 min 27 s
Sign-off early                                        pass    1 min 45 s
Sign-off early of the ECO                             pass    1 min 48 s
Floorplan and scan targets                            pass    22 s
Target check on a bad input                           pass    53 s
====================================================  ======  ==========

2. Time
=======

Release 1.1's lane sets the run's time: its flow to placement took 22 min
27 s, against 36 min 9 s in the first dry run of the two lanes, whose
commit predated the faster grid stage of record T17. Global placement of
release 1.1 is most of what remains, and it runs on one thread for most of
its time. The other lane ended after about 20 minutes. The run stays above
the 20 minutes that CI aims at by about five minutes.

3. Run on the landing content
=============================

The clean run of commit 44389a8 gave the step times listed below where
they differ by more than ten seconds from the first run; every other step
took within ten seconds of the table above.

====================================================  ======  ==========
Step                                                  Result  Wall
====================================================  ======  ==========
Sign-off function                                     pass    3 min 26 s
Sign-off function of derivative B                     pass    3 min 39 s
Sign-off early of derivative B                        pass    1 min 36 s
Flow to placement                                     pass    23 min 44 s
Sign-off early                                        pass    2 min 05 s
Sign-off early of the ECO                             pass    2 min 08 s
====================================================  ======  ==========

Release 1.1's lane set the time again, at 23 min 44 s for its flow to
placement, and the run ended after 26 min 11 s.
