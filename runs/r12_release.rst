.. ============================================================================
.. r12_release.rst    Release 1.2: clean build and sign-off of three levels
.. ============================================================================

==============================================================
R12: release 1.2, clean build and sign-off of all three levels
==============================================================

R12 is the release run of release 1.2: ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone of commit 09361e0, alone on the
machine, followed by ``make signoff-release``, the release sign-off of
each level on its build. It built and signed off the frozen design
``velella_tex``, its kit-update ECO ``velella_tex_eco`` and derivative B
``velella_tex_b``, with the own checks, clock reports and views of each.

1. How the run went
===================

``make signoff`` first copied both kits (16 s) and then ran two sides at
eight threads each, 16 threads on the machine's 15 cores while both were
in a threaded stage. The frozen design's side built it to GDS, then ran
its sign-off, own checks and views beside the ECO, which took that final
database as built. B's side built B to GDS and ran its clock report,
views, sign-off and own checks. The times of each side are listed below
(UTC, on 26 December 2026).

==============================================  ========  ========  ==========
Side                                            Start     End       Wall
==============================================  ========  ========  ==========
Kit copies                                      19:11:11  19:11:27  16 s
Frozen design, synthesis to GDS                 19:11:27  21:07:38  1 h 56 min
Frozen design, sign-off, checks and views       21:07:38  21:39:36  32 min
ECO, its stages, views, sign-off and checks     21:07:38  22:29:05  1 h 21 min
B, synthesis to GDS                             19:11:27  20:34:18  1 h 23 min
B, clock report, views, sign-off and checks     20:34:18  21:03:08  29 min
``make signoff`` as a whole                     19:11:11  22:29:05  3 h 18 min
Release sign-offs, by hand after the target      22:38:42  23:14:42  36 min
==============================================  ========  ========  ==========

The frozen design's global placement took 1,424 s against R11's 897 s,
with B's threaded stages running beside it. No flow or sign-off job other
than the run's own ran on the machine from its first command to its last;
beside it ran only reads of its logs and reports.

2. Frozen design
================

Synthesis, floorplan, grid, scan, placement and the clock tree wrote the
same databases as R11 byte for byte, the grid stage in 158 s against
R11's 930 s (record T17). The tree's repair then mirrored 32,005 cells
where R11 mirrored 32,006, the result that R9a also gave (record R11,
section 1), so the layout differs from R11's from that stage on. The
repair after routing buffered ``tags_miss_rst_n`` and added 304 cells (R11:
303), and rerouted with no violation in 15.2 minutes.

The recording sign-off gave SIGNOFF PASS with 28 checks passed. Every own
check, the views' checks and the view self-test passed. Its figures are
listed below beside R11's. Each equals run R9c's, whose tree repair
mirrored the same 32,005 cells.

=================================  =====================  =====================
Figure                             R11                    R12
=================================  =====================  =====================
Setup at SS, TNS                   +10.0 ps, 0            +11.1 ps, 0
Setup at TT, FF                    +119.8, +166.3 ps      +127.0, +173.7 ps
Hold at FF, TT, SS                 +5.9, +12.4, +19.7 ps  +6.8, +14.9, +22.5 ps
Worst slew at SS                   266.3 ps               254.0 ps
Clock-pin slew at TT               42.7 ps                40.0 ps
Port registers off the mean (SS)   37.1 ps                37.7 ps
Static IR drop, VDD and VSS        2.67%, 2.37%           2.67%, 2.37%
DRC, router violations             0, 0                   0, 0
Cells routed                       90,616                 90,618
Cell area                          13,837 um2             13,838 um2
Wire length                        710,829 um             710,896 um
Power at the workload (TT)         92.8 mW                92.8 mW
=================================  =====================  =====================

The worst setup path now runs from ``u_meta_cache.wait_read_pointer[1]``
to ``u_meta_cache.out_pass[80]``, and the worst hold path at FF from
``u_decoder.parse_pass[24]`` to ``u_decoder.offset_pass[24]``.

3. ECO
======

The ECO stage on R12's frozen layout replaced the 164 banned cells, added
182 cells, resized 175 and moved none, as on R9c's layout, which R12's
frozen design repeats. The whole reroute routed with no violation, and the
repair after it added 55 cells and rerouted in 11.8 minutes with no
violation.

The recording sign-off gave SIGNOFF PASS with 30 checks passed, with
``[frozen]`` unchanged and release 1.1's committed abstract equal to the
rebuilt one (``[[rebuilt]]``, 1 of 1). Every own check, the views' checks
and the view self-test passed. Its figures are listed below beside R11's.

=================================  =====================  =====================
Figure                             R11                    R12
=================================  =====================  =====================
Setup at SS, TNS                   +10.6 ps, 0            +10.3 ps, 0
Setup at TT, FF                    +114.9, +161.8 ps      +133.1, +179.1 ps
Hold at FF, TT, SS                 +7.4, +15.3, +19.8 ps  +7.5, +14.4, +21.4 ps
Worst slew at SS                   261.5 ps               263.8 ps
Clock-pin slew at TT               41.4 ps                41.6 ps
Port registers off the mean (SS)   35.1 ps                35.5 ps
Static IR drop, VDD and VSS        2.68%, 2.40%           2.68%, 2.40%
DRC, router violations             0, 0                   0, 0
Cells routed, SLVT share           90,832, 10.6%          90,855, 10.7%
Cell area                          13,847 um2             13,848 um2
Wire length                        711,062 um             710,979 um
Power at the workload (TT)         93.4 mW                93.5 mW
=================================  =====================  =====================

The worst setup path runs from ``u_decoder.out_request[18]`` to
``u_filter.stage_top[47]``, and the worst hold path at FF is the decoder's,
as in the frozen design. Release 1.1's committed timing models and
constraints of the ECO stay as released and are not compared, since the
frozen layout that the ECO starts from differs from R11's (integration
notes, section 7.6).


4. Derivative B
===============

Every stage of B wrote the bytes of run B04, from ``synth.v`` to
``final.gds``, and every one of B's nine views has B04's SHA-256 digest,
so the five committed views compare equal. The recording sign-off gave
SIGNOFF PASS with 29 checks passed; against B04's 28, the rebuilt check
now compares the five committed views and passes, and the die-area goal
is judged:

::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS velella_tex_b: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures equal B04's: setup +6.4 ps at SS and hold +7.8 ps at FF,
clock-pin slew 43.9 ps, port registers within 33.6 ps of the mean, IR
drop 2.30% on VDD and 2.09% on VSS, 74,870 cells and 12,188 um2, die area
31,558.4 um2 within the goal of 31,525 to 31,595 um2, and 91.2 mW. Every
own check, the views' checks and the view self-test passed.

5. Views
========

``make view-list`` listed every view of the three levels with its SHA-256.
Against run R11 and the committed hand-off folders they compare as listed
below.

==================  ============================================  ==============================================
Level               Same bytes                                    Other bytes, and why
==================  ============================================  ==============================================
Frozen design       LEF abstract (R11's)                          GDS, netlist, both SPEFs, both timing models,
                                                                  both mode constraints: the tree repair's
                                                                  mirroring (section 2)
ECO                 LEF abstract, equal to the committed one of   The same seven views, for the same reason;
                    ``handoff/velella_tex_eco``                   the committed models and constraints stay
                                                                  release 1.1's
B                   All nine views, equal to B04's digests in     none
                    ``handoff/velella_tex_b/NOTE.md``
==================  ============================================  ==============================================

6. Release sign-offs
====================

``make signoff-release`` started the three release sign-offs side by side
at 22:29:05. Within six minutes all three were killed by the kernel for
want of memory (``Out of memory: Killed process``, python3 at 5.2 to 6.6 GB
each, with their tools beside them on the machine's 47 GB), so the target
failed. The same three commands then ran by hand on the same build, the
ECO's and B's side by side from 22:38:42 to 23:00:19 and the frozen
design's after them from 23:00:19 to 23:14:42, which commit
638aa3c makes the target's order. Their verdicts:

::

    SIGNOFF PASS velella_tex_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS velella_tex_b: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS velella_tex: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each adds the record check to its recording sign-off's checks, against
the rows that R12 itself recorded. ``signoff/pending`` holds no row.
Excerpts are in ``r12_signoff.txt``, ``r12_eco_signoff.txt`` and
``r12_b_signoff.txt``.

7. Not checked, or open
=======================

- The frozen design's and the ECO's views do not repeat R11's, since the
  tree repair's mirroring in release 1.1's flow does not repeat; the ECO's
  committed models and constraints therefore stay out of ``[[rebuilt]]``.
- B keeps its own VSS bump offsets (record T18). The chip's bump map must
  carry them.
- The first ``make signoff-release`` ran out of memory (section 6).
- CI takes 26 min 11 s on the landing content, above its aim of 20
  minutes (record T19).

