.. ============================================================================
.. t16_repeatable_flow.rst    Tree repair mirroring and view time stamps
.. ============================================================================

==============================================================
T16: a tree repair that repeats, and views without time stamps
==============================================================

Runs R9a, R10 and R11 gave the tree's repair the same input and got three
placements from it. This trial ran the stage again from R11's
``clock_tree.odb`` in scratch build folders, one run at a time, to find the
command that diverges and a change after which two runs give the same
database. It then wrote the GDS and the SPEF twice from R11's databases,
with and without their time stamps. A stage run at eight threads took 9 to
10 minutes and at most 2.4 GB. Digests are the first eight hexadecimal
digits of the SHA-256.

1. Where the stage diverges
===========================

A scratch copy of ``cts_repair.tcl`` saved the database, and a list of every
instance's location and orientation, after the setup repair, the hold
repair, ``detailed_placement`` and ``optimize_mirroring``. Seven runs of
this copy are listed below. Runs r1 and r2 ran under ``setarch x86_64 -R``,
without address randomization. The runs at one thread took 18 minutes.

===  ====================================  =======  =============  ========  ========  ===============
Run  Build folder                          Threads  Randomization  cts.odb   Mirrored  HPWL after (um)
===  ====================================  =======  =============  ========  ========  ===============
a1   ``build/exp/a1``                      8        on             ca557e66  32,005    592,459.9
a2   ``build/exp/a2``                      8        on             ca557e66  32,005    592,459.9
a3   ``build/exp/a3_longer_build_folder``  8        on             ba6d570d  32,006    592,460.0
r1   ``build/exp/r1``                      8        off            cb272303  32,005    592,459.3
r2   ``build/exp/r2``                      8        off            ca557e66  32,005    592,459.9
s1   ``build/exp/s1``                      1        on             ca557e66  32,005    592,459.9
s2   ``build/exp/s2``                      1        on             dc66ff28  32,004    592,459.3
===  ====================================  =======  =============  ========  ========  ===============

Every run, at either thread count, wrote byte-identical databases after the
setup repair, the hold repair and the legalization (8f64fc61 for the last),
and every log agreed up to the mirroring. Run a3 wrote R11's own ``cts.odb``
byte for byte. Its folder name is longer than a1's, but since s1 and s2
differ with nothing changed, its result need not come from the name. The
results differ in the orientation of one or two cells, ``_103211_`` (an
AND2x2) and ``u_l2_port.bank_write_data[206]``. The AND2x2 shares its output
net with ``_103212_``, an AOI22x1 that the mirroring flips in every run.
While the AOI22x1 stands at R0, flipping the AND2x2 shortens the wire, and
once the AOI22x1 is flipped, keeping the AND2x2 unflipped is 0.094 um
shorter. The result therefore follows the order in which the mirroring
visits the two cells.

2. Cause
========

The input of the mirroring does not differ, since the legalized databases
are equal byte for byte. The tool repeats on that input when it reads it
afresh. ``optimize_mirroring`` alone, in a new session that read a1's
legalized database and loaded no library or constraint, gave the same
32,004 orientations (592,459.3 um) in each of these sessions:

- four sessions at eight threads and one at one thread,
- one session without address randomization,
- three sessions with 1,000 to 1,000,000 Tcl strings allocated before the
  database was read,
- three sessions of the stage's own ``cts_mirror.tcl`` in build folders of
  different lengths, one of them at one thread, without randomization and
  with a 50 kB environment variable.

Legalization followed by mirroring in a new session, from the hold-repaired
database, gave the same placement again.

What differs is the state that the stage's own session brings to the
mirroring. Neither address randomization nor the threads decide it alone,
since r1 and r2 differ with randomization off and s1 and s2 differ at one
thread. Both change where the session's objects lie in memory, so the
order in which the mirroring visits cells is likely taken from the memory
addresses of the cells or nets, many of which the repairs created. That is
consistent with every run above but could not be confirmed, because the
placer's source is not on the machine. Run s2 happened to give the fresh
session's result.

3. Fix and repeat test
======================

With ``repeat(mirror_session)`` set to 1, ``cts_repair.tcl`` saves the
legalized database as ``cts_legal.odb`` and starts ``cts_mirror.tcl`` in a
new OpenROAD session of the same binary and thread count. That session
reads the database, runs ``optimize_mirroring`` and lists each mirrored
instance with its new orientation in ``cts_mirrored.txt``. The stage then
sets those orientations with ``setLocationOrient`` and goes on with its
checks, reports and ``cts.odb`` as before. Unset, the stage runs
``optimize_mirroring`` in its own session as in release 1.1. Applying a1's
list to a1's legalized database in another session wrote the same bytes as
the mirroring session's own database (dc66ff28).

The setting was set to 1 by a two-line scratch script that then sources
``cts_repair.tcl``, since the derivative's settings file does not exist
yet. The pair of runs used the build folder names of runs a1 and a3, whose
unchanged stages had given R10's and R11's results. Both runs are listed
below.

===  ====================================  =========  ================  ========  ========  ===============
Run  Build folder                          Legalized  Orientation list  cts.odb   Mirrored  HPWL after (um)
===  ====================================  =========  ================  ========  ========  ===============
f1   ``build/exp/f1``                      8f64fc61   28a71583          dc66ff28  32,004    592,459.3
f2   ``build/exp/f2_longer_build_folder``  8f64fc61   28a71583          dc66ff28  32,004    592,459.3
===  ====================================  =========  ================  ========  ========  ===============

The logs of f1 and f2 differ only in paths and run times. The flow's own
figures after the stage were the same in f1, f2, a1, a3 and R11 (WNS -65.9
ps and TNS -6,428.5 ps at SS, hold -1.2 ps). The fix mirrors 32,004 cells
where R11 mirrored 32,006, so it would change release 1.1's layout, and it
is therefore left to the derivative's settings.

4. Time stamps
==============

KLayout's GDS writer stamps the library and every cell with the time of
writing, and ``write_spef`` writes it in the ``*DATE`` line and has no
option to leave it out. ``write_gds.py`` now writes with
``gds2_write_timestamps`` off, and ``route_extract.tcl`` and ``views.tcl``
write SPEF through ``write_spef_undated`` (``undated_spef.tcl``), which
rewrites the ``*DATE`` line to an empty date. The digests from R11's
databases are listed below.

===============  ==============  ========  ==================  ==================
File             Source in R11   R11       Old writer, twice   New writer, twice
===============  ==============  ========  ==================  ==================
GDS              ``final.def``   7b70c137  6a568f6e, a718f856  cc580d2d, cc580d2d
View SPEF        ``final.odb``   ecc6334b  not run             d1a7d60c, d1a7d60c
``routed.spef``  ``routed.odb``  76b903a0  not run             79e64518, 79e64518
===============  ==============  ========  ==================  ==================

The new GDS differs from the old writer's only in the BGNLIB record and 219
BGNSTR records, ``strmcmp`` finds the layouts equal, and it keeps its 47
via cells. Each SPEF equals R11's apart from the ``*DATE`` line. The slow
timing model written from the new view SPEF equals R11's byte for byte
(2d76ea31), so the empty date reads without a warning. ``signoff run
signoff/velella_tex.toml --only drc,lvs``, with R11's ``final.odb`` and
the new GDS, passed both checks, DRC with 0 violations and 34,286 stock
markers as in R11's sign-off.

The content stamps of ``route_extract``, ``gds`` and the views cover the
changed scripts, so a 1.1 build made before this change reruns those
stages. The stamps of ``route_vt`` and ``route_repair`` cover
``routed.spef``, whose date line changes once, so those stages rerun too.
From then on a rerun of the extraction on the same database leaves them
as they are. The tree repair's stamp covers ``cts_repair.tcl`` and
``cts_mirror.tcl``, so a 1.1 build reruns that stage and every stage after
it, with the setting unset.

5. Not checked
==============

- No flow ran past the tree's repair with the fix, and the fix's placement
  was not routed or signed off.
- The comment above the setting in ``cts_repair.tcl`` was reworded after
  runs f1 and f2. The commands are those that ran.
- Other SPEF writers keep the date: ``repaired.spef`` (the repair after
  routing), and the ECO's ``frozen.spef`` and ``eco_routed.spef``. None of
  them is a hand-off view.
- The views' stamp does not cover ``write_gds.py``, which the ECO's views
  use to stream their GDS.
