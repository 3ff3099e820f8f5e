.. ============================================================================
.. t15_eco_repair.rst    Repair after the ECO's reroute, hold off enables
.. ============================================================================

=====================================================
T15: repair after the ECO's reroute, hold off enables
=====================================================

Run R8 left the ECO open by 0.3 ps of setup at SS, on the enables of the
result queue's gate ``g_entry[5]`` and its copy, behind the input
``sh_rsp_ready``. These trials tried the two changes that followed on R8's
and R7c's databases, in scratch folders, before run R9 built them into a
whole layout.

1. Repair after the ECO's reroute
=================================

The ECO had no repair after its whole reroute, and every cell on the
missing path was already SLVT, so its Vt swap could not mend it. The frozen
flow's repair after routing (incremental global route opened before any
edit, sizing, hold, reroute of the touched nets with the DRT-1231 restart,
extraction and check) became shared procedures, and the ECO runs them as
stage ``eco_repair`` after a Vt swap stage of its own (``eco_vt``). Setup
repair now sizes first and buffers only where sizing leaves a path under
the margin.

The trial ran ``eco_vt`` and ``eco_repair`` on R8's routed ECO
(``eco_routed.odb`` and ``eco_routed.spef``) at six threads, with margins
of 5 ps for setup and hold and with the trunk test of the time. The flow's
own figures follow.

::

    ECO after Vt swap            slow max   wns     -1.2 ps  tns       -2.1 ps
    Figures sized     slow setup     4.5 ps     0.0 ns  hold   22.1 ps
    Figures estimated slow setup     8.2 ps     0.0 ns  hold   22.1 ps
    Changed cells: 18 added, 2 resized
    Changed nets: 14 with wires destroyed, 32 to route
    Router took 15.3 min, 0 violations
    Figures repaired  slow setup     6.9 ps     0.0 ns  hold   22.4 ps
    Figures repaired  fast setup   156.9 ps     0.0 ns  hold    5.3 ps

The reroute took 1.3 ps of the estimated setup, which is where the
repair's setup margin of 3 ps in R9 comes from, with T14's 1.0 to 1.5 ps.
``eco_finish`` then filled the layout, and ``signoff run
signoff/velella_tex_eco.toml --only timing -D layout=...`` on it read the
figures below.

======================  ==================  ==================
Sign-off, func mode     ECO of R8           ECO of R8, T15
======================  ==================  ==================
Setup at SS             -0.3 ps             +8.1 ps
Hold at FF              +5.8 ps             +5.7 ps
======================  ==================  ==================

Only the timing groups ran. The slack group failed on one item alone, the
pending row for ECO setup, under which nothing failed any more. The row was
removed.

The trial also showed a fault of the trunk test. It took the leaf net that
carries a port register's delay buffer (``clkbuf_port_delay27005``, added
by the frozen repair) for a trunk, and buffered the three other registers
on it. The test now leaves out the buffers that the repair itself adds.

2. Hold repair off the clock-gate enables
=========================================

In R7c and R8 the tree stage's hold repair put ``hold22410``, a BUFx2 of
21.7 ps at SS, on the output of ``sh_rsp_ready``'s input buffer. That net
feeds two gates whose outputs reach both the registers that needed the
delay and the enables of the result queue's gates, which see the clock
first. ``repair_timing -hold`` puts its delay on the first net of a path
whose loads miss hold, so the gate enables carried it too.

The hold repair now holds (``set_dont_touch``) the nets that lie on paths
from data inputs to clock-gate enables, 115 nets on R7c's tree database,
and releases them afterwards. A session on that database ran the stage's
hold repair alone, without its setup repair.

::

    Hold repair: 115 nets from inputs to clock-gate enables held
    [INFO RSZ-0046] Found 3666 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5631 hold buffers.

The stage in R7c inserted 5,638 hold buffers after its setup repair. No
hold buffer sat on ``sh_rsp_ready``'s stem, and the delay for the registers
behind it went on a branch below the split (``hold23612``, after the
AOI21 ``_123170_``). Whether the result queue's enables gain in the routed
layout is R9's to show.

3. Not checked
==============

The repair was tried on R8's ECO alone, with the margins and trunk test
that preceded R9's. The hold trial ran no setup repair, legalisation or
routing, and its buffer count is not a like-for-like comparison with R7c's.
