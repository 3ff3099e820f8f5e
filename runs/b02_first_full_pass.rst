.. ============================================================================
.. b02_first_full_pass.rst    Derivative B's first full pass and its repeat
.. ============================================================================

==============================================
B02: derivative B's first full pass to GDS
==============================================

1. Run
======

Run B02 is ``make VARIANT=b gds`` at eight threads in a fresh clone of
commit 383adea, with B's RTL as it stands at commit 19d2063, followed by
``make VARIANT=b signoff-frozen`` (the clock report, ``signoff run
signoff/velella_tex_b.toml``, the own checks and the views) and ``signoff
run signoff/velella_tex_b.toml --release`` into a folder of its own. Run B03
built the same commit the same way in a second clone whose folder name is
longer, at the same time on the same machine, to test that the flow
repeats. B runs on the updated kit from synthesis on and has no ECO level.

Two earlier starts of B02 were stopped before the clock tree: the first on
commit c7a6b15, when the four-state reset check could not compile B's
metadata cache in Icarus (fixed in commit 19d2063), and the second when the
mirroring session of record T16 was merged. Their stages up to placement
gave the figures of section 3 as well.

The stage times of B02, as the flow wrote them, with B03 running beside it:

==================  ========
Stage               Time
==================  ========
Synthesis           69 s
Floorplan           12 s
Taps                7 s
Power grid          637 s
Scan insertion      7 s
Global placement    240 s
Scan stitching      18 s
Detailed placement  143 s
Clock tree          293 s
Tree repair         379 s
Global route        657 s
Detailed route      1,724 s
Extraction          37 s
Vt swap             93 s
Repair after route  1,129 s
Fill and finish     69 s
GDS                 11 s
==================  ========

2. Floorplan
============

The floorplan removed the 6,736 synthesis buffers and sized the die from
the 61,313 cells left (record S02) at 53% and 1.3:1. The log::

    Floorplan: cells 9330.7 um2, macros 6999.0 um2, core 153.684 x 200.340 um, die 155.844 x 202.500 um
    Floorplan: utilization 53.04%, die aspect 1.2994, die area 31558.4 um2

The die is 155.844 x 202.500 um, 31,558.4 um2, 8.7% less than release
1.1's 34,565 um2. Since the 12 macros hold 6,999 um2 of any outline, cell
area falls faster than die area. The regions of the architecture were
scaled to the core: west strip 52.55 um, channel 52.55 um, east strip
15.13 um, and a south strip of 32.30 um below the bank columns, which stand
flush with the north core edge. The target check passed on the placed and
the final databases (aspect, utilization, pin sides, macro orientations,
routing layers and the M7 reservation, SLVT share, scan chains).

3. Placement
============

Placed timing at SS, with ideal clocks, scan flops, clock gates, 5% OCV,
the uncertainty and the macro derate:

==================  ==========  ==========
Figure              B02         R11
==================  ==========  ==========
Setup WNS           -5.1 ps     -3.0 ps
Setup TNS           -88.5 ps    -0.1 ns
Hold WNS            +25.5 ps    n/a
Cells               69,179      80,016
Cell area, um2      11,316.6    12,464.4
Utilization         59.49%      58.1%
Global overflow     0           0
==================  ==========  ==========

The worst path runs from the address generator into the metadata cache's
line entries (-5.1 ps), as in release 1.1. The path of review case R24,
from the decoder's pixel register into the filter's first stage, reads
-3.6 ps, and the decoder's new select in the base-add cycle, into the pixel
register, has +62.8 ps. The placed worst paths by unit::

    u_addr_gen                  -0.2  u_addr_gen.sample_index[2]$_DFF_P_/QN -> u_addr_gen.texels[269]$_DFF_P_/D
    u_meta_cache                -5.1  u_addr_gen.out_pass[69]$_DFF_P_/QN -> u_meta_cache.g_entry[1].entry[42]$_DFF_P_/D
    u_filter                    -3.6  u_decoder.out_request[84]$_DFF_P_/QN -> u_filter.g_vertical[0].g_channel[2].value[15]$_DFF_P_/D
    u_result_queue              -2.3  u_filter.g_vertical[0].g_channel[1].digits[11]$_DFF_P_/QN -> u_result_queue.sh_rsp_data[41]$_DFF_P_/D

Setup repair at placement first strung 36 single-load BUFx2 within a few
microns on a scan path of the decoder's pixel register, which made WNS
-37.9 ps. Chains of six or more such cells are now removed after the
repair (commit c7a6b15), which gave the figures above.

The congestion map is hottest in the central channel, where the decoder
sits between the bank columns, and the global route had no overflow on any
layer (M3 busiest at 55.7%). The placement picture by unit is
``runs/b02_placed.png``.

Two placement ideas were measured and dropped. Removing the synthesis
buffers saves no placed cell, because the timing-driven global placement
buffers the netlist again at its first reweight (4,161 buffers in 1,047
nets of slew, capacitance and long wires, and 6,411 in a second pass). With
those changes not kept (``-keep_resize_below_overflow 0``), the repair at
detailed placement inserted 6,696 buffers on the final placement and
legalization cost timing: 69,628 cells, 11,834 um2 and WNS -41.0 ps,
against B02's 69,179 cells, 11,317 um2 and -5.1 ps, both with the chain
removal.

4. Cells added after placement
==============================

The cell counts below exclude taps, fill and macros, counted on each
stage's database.

=======================  ========  ================  ===========
Database                 Cells     Delay cells (HB)  Buffers
=======================  ========  ================  ===========
Placed                   69,179    0                 7,585
Tree repaired            74,454    1,819             10,760
Globally routed          74,824    2,029             10,917
Final                    74,870    2,057             10,935
=======================  ========  ================  ===========

The tree copied 506 clock gates 280 times. The tree stage gave two
registers on trunk nets a buffer of their own and delayed 36 port
registers with 36 buffers, aimed 20 ps inside their band (review case R25).
Hold repair after the tree found 1,955 endpoints below its 10 ps margin and
inserted 1,819 delay cells (R11: 3,637 endpoints and 5,557 buffers at
15 ps). The repair after routing added 28 hold cells for 29 endpoints and
delayed no port register (R11: 79 registers with 159 buffers). From
placement to the final database B adds 5,691 cells, against 10,600 in R11.

5. Routing and repair
=====================

Global route ended at WNS -19.5 ps, TNS -0.33 ns and hold +10.0 ps (flow
timing), with no overflow. Detailed routing converged to 0 violations,
with 622,597 um of wire (R11: 710,829 um) and 906,199 vias. After the Vt
swap on extracted parasitics, the flow read +6.7 ps of setup at SS and
+3.5 ps of hold at FF, with 120 cells swapped and SLVT at 9.5%. The repair
after routing ended at +6.9 ps and +7.8 ps, with the worst clock-pin slew
57.8 ps.

6. Repeat
=========

Runs B02 and B03 wrote the same bytes at every stage. The SHA-256 digests,
first 16 hexadecimal digits, of both builds:

======================  ==================
File                    B02 and B03
======================  ==================
``synth.v``             a0d53a5beab1fa43
``unbuffered.v``        0de42f605bffed6a
``floorplan.odb``       aa4e46de481c3eb6
``taps.odb``            5ee5a228ae2d5264
``pdn.odb``             fd45d18f2aac5250
``scan.odb``            616670591e3f7c7f
``global_place.odb``    f2499682186ef036
``stitched.odb``        5ad4feebcd996eef
``placed.odb``          27338a21953c5e8e
``clock_tree.odb``      4bf731d8f9fd8fef
``cts_legal.odb``       250b26472f8bb456
``cts_mirrored.txt``    b199fc404873c2b0
``cts.odb``             03e656a94f7947d7
``global_route.odb``    76d313f854311d85
``routed.odb``          ea3ba5d1805deb78
``routed.spef``         dbf531bccb86591b
``swapped.odb``         6a95f87e70ffe96f
``repaired.odb``        874dc39a943b8ab7
``final.odb``           1d722cf2c1b04d8f
``final.def``           92c7df42cfd7efe7
``final.v``             67863dfdbf5e99d0
``final.gds``           76b59892b1973459
======================  ==================

The hand-off views that ``make VARIANT=b views`` wrote from each build, at
eight threads, were also equal byte for byte, since the GDS and the SPEF no
longer carry the time of writing:

==================================  ==================
View                                B02 and B03
==================================  ==================
``velella_tex.gds``                 76b59892b1973459
``velella_tex.lef``                 8bc4b11533592a6c
``velella_tex.v``                   67863dfdbf5e99d0
``velella_tex_func.sdc``            610597f8db588c92
``velella_tex_shift.sdc``           d425ecfadace65e0
``velella_tex_func_slow.spef``      519a96f5c4878833
``velella_tex_func_fast.spef``      519a96f5c4878833
``velella_tex_slow.lib``            d82579636789ca54
``velella_tex_fast.lib``            438db75bf4d51463
==================================  ==================

The comparison took each file's SHA-256 in both build folders with
``sha256sum``. The mirroring after the tree's repair ran in a session of
its own in both runs (record T16) and mirrored 25,227 instances in each.

7. Sign-off
===========

``signoff run signoff/velella_tex_b.toml`` on B02's layout gave SIGNOFF
FAIL with 27 checks passed and two failed::

    FAIL  ir           1 of 2 items passed, 613 s
            fail drop/VSS: 3.5399 % (at most 3), 24.8 mV at u_meta_cache.u_meta_ram.u_macro_0 (47.936, 187.296)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for velella_tex_b: run once with --record, and commit it

Equivalence, gate simulation on both netlists, bench, coverage, mutants,
crossings, structure, macros, grid, routing, LVS and DRC (0 violations in
the 68 windows drawn) passed, and so did timing in both modes at every
corner. The figures of the sign-off:

==========================  ======================  ======================
Figure                      B02                     R11
==========================  ======================  ======================
Setup at SS                 +6.4 ps                 +10.0 ps
Setup at TT, FF             +135.8, +187.4 ps       +119.8, +166.3 ps
Hold at FF, TT, SS          +7.8, +13.0, +14.0 ps   +5.9, +12.4, +19.7 ps
Clock-pin slew              43.9 ps                 42.7 ps
Port registers' arrival     33.6 ps                 37.1 ps
Static IR drop              3.54% (VSS)             2.67% (VDD)
Cells placed                74,870                  90,616
Cell area                   12,188 um2              13,837 um2
Die area                    31,558 um2              34,565 um2
Wire                        622,712 um              710,829 um
Power at the workload (TT)  91.2 mW                 92.8 mW
==========================  ======================  ======================

The VSS drop comes from the bumps. The specification places the first VSS
bump at (51.9, 50.0) um and uses every bump whose pad lies wholly on the
die, which gives release 1.1's die 3 x 4 VSS bumps and B's smaller die only
2 x 3: the column at x = 151.9 um and the row at y = 200 um fall off it.
The drop peaks under the metadata RAM near the north-west corner. With the
VSS bumps one strap pitch (6.336 um) west and 6 um south, at (45.564,
44.0) um, 3 x 4 land on B's die, and ``signoff run --only ir`` on the same
layout passed at 2.30% worst. Moving both arrays together, as a shift of
B under one bump map, left VDD over the limit in every trial, because the
west strip's RAMs at its north and south ends then lie 20 um or more from
the nearest VDD row:

======================  ==================  ==================  ===================
VDD and VSS shift       VDD bumps           VSS bumps           Worst drop
======================  ==================  ==================  ===================
none (1.1's offsets)    3 x 4               2 x 3               3.54% VSS
6.336 west, 6 south     3 x 4               3 x 4               3.40% VDD
4.3 west, 6 south       3 x 4               3 x 4               3.41% VDD
4.3 west, 12 south      3 x 4               3 x 4               3.56% VDD
6.336 west, 12 south    3 x 4               3 x 4               3.55% VDD
VSS only, 6.336 and 6   3 x 4               3 x 4               2.30%
======================  ==================  ==================  ===================

The specification chose each rail's first bump for 1.1's floorplan, so
that both west columns lie over the narrow macros, and B's bumps are
chosen the same way for its own: VDD where 1.1's lie and VSS at (45.564,
44.0) um. The chip's bump map must then place B's VSS bumps 6.3 um west
and 6 um south of where 1.1's pattern would put them. B's RTL freeze
(commit 4764b33) fixes these offsets with the outline. The record check fails
because B had no row yet, and the freeze run records one.

The clock report of B02 on the tree (placement estimates) and on the final
layout, at SS:

=======================================  ===============  ===============
Figure                                   After the tree   Final
=======================================  ===============  ===============
``clk`` port registers over the band     0 of 676         0 of 676
Worst port register from the mean        27.8 ps          26.4 ps
Clock-pin slew at TT, ``clk``            36.8 ps          15.9 ps
``clk`` spread of all registers          108.4 ps         62.6 ps
=======================================  ===============  ===============

In release 1.1 the same report counted 79 port registers over the band
after the tree, up to 74.1 ps early, and 162.9 ps of clock-pin slew on
``tags_miss_rst_n`` (review case R25).

8. Own checks and views
=======================

``make VARIANT=b signoff-frozen`` ran the own checks after the sign-off,
and each passed: the target check on the final database, the bump file
against B's grid, the four-state reset check of B's RTL, the scan flush
through all 8 chains (14,119 flops, lengths 1,593 to 1,790), and the
banned-cell check of B's synthesized, unbuffered, final and placed
netlists. Each self-test failed on its planted fault as it must. The views
were checked against the database and against flat timing at both corners
(clock to output within -3.7 to -0.5 ps of flat), and the view self-test
failed on all three bad inputs.

9. Run B04, the freeze
======================

Run B04 built commit f565e0a, which holds B's RTL freeze (the outline as
numbers and B's VSS bump offsets), from a fresh clone with ``make VARIANT=b
signoff-frozen SIGNOFF_ARGS=--record`` at eight threads, and then ran
``signoff run signoff/velella_tex_b.toml --release`` into a folder of its
own. Every stage from ``synth.v`` to ``final.gds`` wrote the same bytes as
in B02 (section 6), so the fixed outline gives the floorplan that the
sizing gave, and the layout is B02's.

The recording sign-off gave SIGNOFF PASS with 28 checks passed, and
recorded B's figures in ``runs/signoff.csv``::

    PASS  ir           2 of 2 items passed, 628 s
    SIGNOFF PASS velella_tex_b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal B02's but for the drop, which is 2.30% (16.1 mV) with
the VSS bumps of the freeze. The release sign-off on the same
build gave SIGNOFF PASS with 29 checks passed::

    SIGNOFF PASS velella_tex_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks, the views and their self-tests passed as in B02. B's
die-area goal is not yet in its locked limits, so these runs did not judge
the outline.
