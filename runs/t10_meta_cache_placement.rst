.. ============================================================================
.. t10_meta_cache_placement.rst    Placement of the metadata cache's line loop
.. ============================================================================

=======================================================
T10: placement of the metadata cache's paths on R6c
=======================================================

R6c is a clean flow run of the release branch. After routing and the Vt swap
its worst 40 setup endpoints at SS are all in ``u_meta_cache``
(``victim``, ``replace_pointer``, ``line_valid``, ``g_entry[*].entry[41]``
and ``[43]``, and the metadata macros' ``ren_in``), at -177.5 ps. Each path
starts at an output register of the address generator (``out_pass``),
compares the line address against the 16 resident lines and selects the hit
or victim line. At placement the same group reads -45.0 ps.

These trials copied R6c's ``scan.odb`` and ran ``global_place``,
``scan_stitch``, ``detail_place`` and ``report_timing`` again at 4 threads,
once for each idea. At 4 threads ``global_place.odb`` and ``stitched.odb``
came out byte for byte equal to R6c's, so R6c's placed figures serve as the
reference. Every figure below is at placement with the flow's wire estimates
and ideal clocks, unless it is marked as read on global-route parasitics.

1. Cause
========

The loop's logic lies in three places, as the placed layout shows:

- ``out_pass``, 150 registers, at y 43 to 96 um beside the address
  generator's logic. Of the 34 that hold the line address (``[40]`` to
  ``[73]``), 32 sit at the south end of the central channel (x 82 to 104 um,
  y 43 to 68 um) and two in the west strip.
- The 16 line addresses (``g_line[*].address``, 544 registers), their
  compare and the OR trees, at x 93 to 126 um and y 181 to 210 um, the north
  end of the central channel. The sector tags fill the north of the west
  strip.
- The line state (``victim``, ``line_valid``, ``replace_pointer``,
  ``line_pending``) at x 35 to 44 um and y 186 to 205 um, beside the metadata
  macros.

A line address bit of ``out_pass`` drives only the compare and one register
of the metadata cache, all near the north edge. The fan-out of three of
them, through their buffers, is listed below.

=================  ===============  =====  =============================
Register           Location (um)    Loads  Loads' location (um)
=================  ===============  =====  =============================
``out_pass[52]``   96.3, 43.5       23     x 103 to 111, y 205 to 210
``out_pass[54]``   98.3, 43.2       35     x 107 to 121, y 193 to 205
``out_pass[64]``   103.6, 63.2      32     x 113 to 127, y 183 to 200
=================  ===============  =====  =============================

Wire length alone gives a register no preferred place between its input
cone and its loads, and placement without timing left it by its inputs.
Its inputs had
42.9 ps to spare (``column[4]`` to ``out_pass[55]``, 117 um of net), while
its output crossed 120 to 160 um of die in a chain of buffers. R6c's worst
path of the group at placement is listed here::

    slack -45.0  u_addr_gen.out_pass[64] -> u_meta_cache.victim[8]
    out_pass[64]   (103.6, 63.2)     63.0 ps
    wire2848       (105.1,137.4)    166.4 ps   three buffers north
    _109625_ XNOR  (125.6,192.0)    276.8 ps   line compare
    _110018_ AO22  ( 40.9,188.7)    594.7 ps   across the left bank column
    _111389_ AND5  ( 36.1,141.8)    728.8 ps   50 um south and back
    _112831_ BUF   ( 44.3,190.6)    904.8 ps   drives victim[8]

It has 22 stages with 769.9 ps in cells and 71.9 ps in wire, and its nets
add up to 425.8 um for registers 187 um apart.

2. Trials
=========

Net weights. The nets of the worst 300 paths from ``out_pass`` into the
metadata cache (492 nets), found with the timing of the first placement,
got a weight of 4 in the database (``dbNet`` weight, since the placer has
no ``set_net_weight``). Global placement ended at the same iteration with
the same wire length (6.499961e+05 um at iteration 1448) as without the
weights, so the placer ignores them. The run stopped there.

Placement cluster. The 778 cells of those 300 paths were given to
``placement_cluster`` before the second global placement. The placer puts a
cluster on a single point (every member at 26.2, 160.9 um), so timing repair
sized the cells for nets of no length, and legalization then spread them up
to 15 um apart. Placed WNS fell to -310.7 ps. The line compare did move into
the west strip, beside the line state.

Cluster, then placement again. A second global placement without the
cluster (``-skip_initial_place``), starting from the clustered positions,
spread the cluster first. This was run as a session of its own on the
clustered database. The line addresses and their compare then lie in the
west strip (x 19 to 41 um, y 175 to 211 um), beside the line state, which
moved to x 3 to 17 um. The line address registers of ``out_pass`` stay in
the south (y 40 to 60 um), so 125 um of the path is still the register's
output wire. The placer's congestion figure
rose from 1.05 to 1.24.

Timing-driven global placement. ``global_placement -timing_driven`` weights
the nets of the worst paths at 64% and 20% overflow, after
``repair_design`` on the whole netlist, and keeps the buffers that it
inserts. It moved the 34 line address registers of ``out_pass`` to x 92
to 121 um and y 177 to 191 um, next to the compare, so the long wire now
sits on the input side. That side reads +0.7 ps
(``column[3]`` to ``out_pass[57]``, 243 um of net). The compare stays at the
north end of the central channel, and the hop west to the line state (61 um)
remains.

3. Results
==========

The placed figures of each trial are compared below. The group is the
worst path from ``out_pass`` into ``victim``, ``replace_pointer``,
``line_valid``, ``g_entry[*].entry[41,43]`` or ``ren_in``. Its length is
the sum of the half-perimeters of the nets that the path drives. The net
weights left global placement as it was, so that trial has no row.

=========================  ========  =========  ========  ==========  ==========  ========  =====  ========
Run                        WNS ps    TNS ns     Group ps  Cell ps     Wire ps     Length    SLVT   Overflow
=========================  ========  =========  ========  ==========  ==========  ========  =====  ========
R6c                        -49.9     -17.18     -45.0     769.9       71.9        426 um    14.2%  0
Cluster                    -310.7    -54.90     -310.4    1040.3      64.2        499 um    14.7%  0
Cluster, placement again   -44.1     -6.12      -8.7      773.2       36.9        291 um    13.4%  0
Timing-driven              -24.5     -0.24      -2.4      755.9       36.6        263 um    6.1%   0
=========================  ========  =========  ========  ==========  ==========  ========  =====  ========

The metadata cache's endpoints alone read as follows.

=========================  ===========================  ===========================
Run                        Failing endpoints, TNS       Worst of the unit
=========================  ===========================  ===========================
R6c                        178, -3.75 ns                -45.0 ps, ``victim[8]``
Cluster                    280, -45.66 ns               -310.7 ps, ``taken_lines[1]``
Cluster, placement again   117, -0.83 ns                -31.5 ps, ``stage4_code_select[47]``
Timing-driven              3, -3.4 ps                   -2.4 ps, ``line_valid[12]``
=========================  ===========================  ===========================

The same placed databases were also timed on global-route parasitics
(``global_route`` and ``estimate_parasitics -global_routing``, ideal
clocks). These use the kit's layer values rather than the flow's placement
estimate, so only the comparison between runs counts. The last column gives
the unit's worst slack, failing endpoints and TNS.

=========================  ========  =========  ==========================
Run                        WNS ps    TNS ns     Metadata cache
=========================  ========  =========  ==========================
R6c                        -251.0    -75.40     -84.4 ps, 179, -10.43 ns
Cluster, placement again   -338.1    -38.51     -9.7 ps, 87, -1.19 ns
Timing-driven              -46.8     -4.09      -14.0 ps, 62, -0.55 ns
=========================  ========  =========  ==========================

The timing-driven placement has 80,194 cells against R6c's 80,549, and its
placed global route uses 26.9% of the resources against 37.9%, both without
overflow. Its global placement took 1,112 s and 1,256 s at 4 threads in two
runs against 172 s, and its ``detail_place`` about 90 s against 423 s for
R6c at 8 threads.

4. Flow change
==============

``flow/global_place.tcl`` runs its second global placement with
``-timing_driven``, and the overflows at which it weights the nets again
(64% and 20%) stand in a new section of ``flow/settings.tcl``. That file is
an input of every stage from synthesis on, so ``make`` runs the whole flow
again. The committed flow files were run once more from R6c's
``scan.odb`` through ``report_timing``. They gave ``global_place.odb``,
``stitched.odb`` and ``placed.odb`` byte for byte equal to the trial's, which
had run with the placer's own reweight overflows, and the same report.
``make check-targets`` passed on its stitched database (as CI runs it, with
``--global-placement``) and on its placed database.

5. Not run
==========

No clock tree, routing or sign-off was run on any of these placements, so
the routed figure of the loop is not known. R6c lost about 130 ps on this
group between placement and routing. The timing-driven placement moves that
wire to the input side of ``out_pass``, which has 0.7 ps to spare at
placement and -3.5 ps on global-route parasitics. The cluster trials used
the selection of the worst 300 paths only, and their second placement ran in
a separate session. Other weights, overflow points or path counts were not
tried, and hold was read only at placement (+25 ps or more in every run).
The stage's time at 8 threads, as CI and ``make signoff`` run it, was not
measured.
