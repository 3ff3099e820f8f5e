.. ============================================================================
.. r13_repairs.rst    Pending FIFO and scan enable repairs, three levels
.. ============================================================================

=============================================================
R13: pending FIFO and scan enable repairs on all three levels
=============================================================

Three faults were found in the design after release 1.2. Two are in the
pending FIFO's RTL, which both design files name, and one is in the shift
mode's constraints:

1. At 8 lanes, a set-0 miss that follows an empty pass could read the banks
   before its fill and decode the line that it evicts. An empty pass makes
   no cache access, but the FIFO registered ``looked_valid`` for it, with
   the row {set 0, way} that the tags give a zero address.
2. At 4 lanes, the FIFO issues one pass every two cycles, while the tags
   could write one a cycle. Streams of hits of two or more passes filled it,
   and their latency grew without bound.
3. ``scan_en`` was held by case analysis in both modes, so no mode timed
   its paths to the 14,694 SE pins and the clock gates' test pins.

The repairs are the same on the two levels that carry them. The frozen
design keeps its RTL, scripts and database, with all three faults. The ECO
takes the FIFO repair as ``eco/pending_fifo.patch`` on a copy of the RTL
and as two gates on the frozen database, and B takes it in its own copy
``rtl/b/vtex_pending_fifo.sv``. Both time ``scan_en`` in mode ``shift``
(``sdc/b/velella_tex_shift.sdc``, and ``eco/shift_sdc.patch`` for the ECO).

1. Tests before and after the repair
====================================

Each fault has a test that failed on the unrepaired design and passes on
the repaired one. The lines below are the failures on the unrepaired
design.

``+test=misses +stream=empty_pass`` at 8 lanes (``make
bench-lanes8-selftest``, frozen FIFO in B's RTL)::

    FAIL bench-lanes8 test=misses,stream=empty_pass: BENCH FAIL result 2502 at cycle 30535:
    got ae00000000fc55a7cb, expected ae00000000b7c1688a; request 8d700000000000000051740005fc
    accepted at cycle 30520; stale line: the texel of block (0, 15), not of block (0, 10)

``+test=multipass +stream=hits`` at 4 lanes (sign-off bench of B's
configuration on the frozen FIFO)::

    fail run/test=multipass,stream=hits: BENCH FAIL hit stream of 2 passes: request 8 of 400
    took 31 cycles, bound 30

With the bound checks turned into prints, the unrepaired stream of
two-pass hits took 17 cycles at first, 95 by request 40 and 281 by request
400, and the one-pass hit after it 279.

``make check-scan-enable-selftest`` (the shift constraints with the case
analysis on ``scan_en``)::

    FAIL untimed setup slow: 15199 of 15199 SE pins, first addr_gen_rst_n$_DFF_P_/SE
    FAIL scan-enable: 4 failures

The repaired FIFO gives the stream figures listed below, the first from the
sign-off bench at 4 lanes and the second from ``make bench-lanes8``. The
bounds are those of specification 6.2.

=====  ===  ========  =====  ================  ==============  =============
Lanes  n    Requests  First  From request 9    Result every    One-pass hit
                                                               after
=====  ===  ========  =====  ================  ==============  =============
4      1    400       15     15                2 cycles        15
4      2    400       17     28 (bound 30)     4 cycles        26 (bound 28)
4      4    200       21     40 (bound 42)     8 cycles        34 (bound 36)
4      8    100       29     64 (bound 66)     16 cycles       50 (bound 52)
8      1    400       14     14                1 cycle         14
8      2    400       15     17 (bound 18)     2 cycles        16 (bound 17)
8      4    200       17     23 (bound 24)     4 cycles        20 (bound 21)
8      8    100       21     35 (bound 36)     8 cycles        28 (bound 29)
=====  ===  ========  =====  ================  ==============  =============

The frozen design's bench runs carry no ``+stream``, so they still pass on
its RTL. The empty-pass stream also passes on the unrepaired FIFO at 4
lanes, where ``lane_ready`` closes the cycle after each issue.

2. Frozen design
================

The frozen design was built from synthesis to GDS with ``make THREADS=8
gds``, pinned to cores 0 to 7, from 14:07 to 15:58 UTC on 27 December 2026,
beside B's runs on the other seven cores. Its RTL, scripts and constraints
are release 1.2's, and the recording sign-off at commit 99b6da5 gave the
same figures as run R12 to the digits that ``runs/signoff.csv`` keeps
(setup +11.071 ps at SS, hold +6.765 ps at FF, 90,618 cells, 710,896 um of
wire, 92.84 mW), so the file did not change::

    SIGNOFF PASS velella_tex: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check, the views' checks and the view self-test passed. Its bench
runs carry no ``+stream`` and do not exercise the repairs.

3. Derivative B
===============

B took the repaired FIFO in two full passes, each ``make VARIANT=b
THREADS=7`` pinned to seven cores.

B09 (commit 85be234) was the first pass of B with commit 484567d, which
keeps the builder's tree for clock gates of more than 28 registers. Its
clock-pin slew at TT was 50.3 ps, within the 60 ps limit that runs B06 to
B08 had missed. Its sign-off, with ``scan_en`` timed in mode ``shift``,
failed on the new paths::

    fail hold/shift/FF: -0.02 ns (at least 0), scan_en to u_result_queue.sh_rsp_data[14]$_DFF_P_/SE; 15 of 44988 endpoints miss
    fail unlisted/shift: 35218 crossings with no [[crossing]] entry: ctrl_core_rst_n (scan_ctrl_clk) to u_l2_port.read_counted (scan_clk), ...

The flow's hold repair frees ``scan_en`` from its case analysis, but
``scan_en`` had no input delay in the functional constraints, so its paths
to the SE pins stayed unconstrained and were never repaired. The result
queue's registers, whose clock arrives about 50 ps after the mean, take
``scan_en`` through one buffer. The crossings came from the functional
paths between the two scan clocks, now timed in mode ``shift``. The two
scan clocks are the same pins in phase, so both configurations relate
them (``related_clocks``), and with that entry B09's crossings passed.
B09 also missed setup at SS by 0.5 ps and hold at FF by 7.1 ps on bank
write data.

B10 (commit 264f5d5) reads its functional constraints through
``sdc/b/velella_tex_flow.sdc``, which adds ``scan_en``'s minimum delay, so
the tree's and the route's hold repairs see the SE paths. It ran from
16:02 to 17:35 UTC to GDS, and its views were committed with ``make
handoff-b RUN=B10``. B's pins are placed afresh in each run, so the new
abstract's pins differ from run R12's in position (1,190 changed lines of
the LEF), on the same edges. The recording sign-off at commit 99b6da5
failed on slack alone::

    fail setup/func/SS: -0.008492 ns (at least 0), u_meta_cache.wait_read_pointer[1]$_SDFFE_PN0P_/QN to u_meta_cache.out_pass[57]$_DFFE_PP_/D; 5 of 30051 endpoints miss, by 0.02849 ns in all
    fail hold/func/FF: -0.007032 ns (at least 0), u_l2_port.bank_write_data[127]$_DFF_P_/QN to g_bank[0].u_ram.u_macro/wd_in[127]; 8 of 30051 endpoints miss, by 0.0367 ns in all
    fail hold/shift/FF: -0.007032 ns (at least 0), u_l2_port.bank_write_data[127]$_DFF_P_/QN to g_bank[0].u_ram.u_macro/wd_in[127]; 8 of 44988 endpoints miss, by 0.0367 ns in all
    SIGNOFF FAIL velella_tex_b (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, levels, faults, record

The ``scan_en`` paths now meet hold at every corner (+16.1 ps at SS in
mode ``shift``), and mode ``shift`` fails at FF only on the same bank write
data paths as mode ``func``. The flow's own report after the route's
repair read these macro input paths as 71 ps short of hold, and its repair
inserted one buffer for 319 endpoints, so the flow's view of them does not
match the sign-off's. Both misses are left to an ECO of the last paths on
B10's routed database, which has not been written.

The figures of the three passes are listed below beside B08's.

=================================  ===========  ===========  ===========
Figure                             B08          B09          B10
=================================  ===========  ===========  ===========
Setup at SS                        +3.4 ps      -0.5 ps      -8.5 ps
Hold at FF, mode func              +3.8 ps      -7.1 ps      -7.0 ps
Hold at FF, mode shift             untimed      -20.0 ps     -7.0 ps
Clock-pin slew at TT               65.8 ps      50.3 ps      56.5 ps
Port registers off the mean (SS)   32.7 ps      35.5 ps      33.5 ps
Static IR drop, VDD and VSS        1.98, 1.90%  1.99, 1.89%  1.99, 1.89%
DRC, router violations             0, 0         0, 0         0, 0
Cells routed, SLVT share           70,897       71,298       71,284, 10.1%
Cell area                          11,588 um2   11,693 um2   11,691 um2
Power at the workload (TT)         88.7 mW      90.4 mW      90.4 mW
Clock power                        6.39 mW      7.66 mW      7.66 mW
=================================  ===========  ===========  ===========

Power rose by 1.7 mW over B08, 1.3 mW of it in the clock tree, which
484567d keeps whole for the larger gates. Every own check of B10 passed,
as did ``make bench-lanes8``.

4. ECO
======

The ECO took run R13's frozen database as built (``make THREADS=8
FROZEN_AS_BUILT=1 SIGNOFF_ARGS=--record signoff-eco-all`` at commit
99b6da5, pinned to cores 7 to 14). Its new first stage
``eco/eco_function.tcl`` added the FIFO repair as two gates next to their
registers, with every frozen cell locked:

- an AND2 on the input of ``looked_valid``'s AND3 that has the most setup
  slack, fed by the QN of ``head_pass[102]`` (not empty), so the late line
  state gets no extra gate;
- an OA21 on the D input of ``space``: the old next state AND (not
  ``in_valid`` OR reset), from an existing copy of not ``in_valid``.

On the frozen final database the patched netlist passed ``equiv`` against
the resynthesised patched RTL in 37 s, and the unpatched netlist failed it
on exactly those two registers of 14,694. The incremental global route
gave the seven changed nets no guides, so ``eco.tcl`` gives such a net
guides over its pins' box (``function_nets_guided 7``). The ECO stages read
``eco/eco_flow.sdc``, so the ECO's hold repair saw 22 endpoints, the
``scan_en`` paths among them, and inserted 3 buffers; the repair after the
reroute inserted 10 buffers and 1 hold buffer and rerouted with no
violation in 13.1 minutes.

The first attempt of the ECO's whole reroute was killed by the kernel for
want of memory at 90% of its first iteration (``Out of memory: Killed
process ... (openroad.bin) ... anon-rss:15278632kB``), while B10's detailed
route and the frozen design's sign-off ran beside it. It ran again alone
beside B10 from the same stage and routed with no violation in 30.6
minutes.

The recording sign-off gave SIGNOFF PASS with 30 checks passed, with
``[frozen]`` unchanged in ports, pins, pin order, outline and placement (238
cells added, 489 resized, none moved or removed) and the committed abstract
equal to the rebuilt one::

    PASS  frozen       5 of 5 items passed, 323 s
    PASS  slack        36 of 36 items passed, 326 s
    SIGNOFF PASS velella_tex_eco: 30 passed; not applicable: antenna, levels, faults, record

Its figures are listed below beside R12's ECO.

=================================  =====================  =====================
Figure                             R12                    R13
=================================  =====================  =====================
Setup at SS, TNS                   +10.3 ps, 0            +10.8 ps, 0
Hold at FF, mode func              +7.5 ps                +6.0 ps
Hold at SS, mode shift             untimed ``scan_en``    +19.6 ps
Setup at SS, mode shift            untimed ``scan_en``    +2,691.5 ps
Clock-pin slew at TT               41.6 ps                41.2 ps
Port registers off the mean (SS)   35.5 ps                35.4 ps
Static IR drop, VDD and VSS        2.68%, 2.40%           2.68%, 2.40%
DRC, router violations             0, 0                   0, 0
Cells routed, SLVT share           90,855, 10.7%          90,856, 10.8%
Cell area                          13,848 um2             13,849 um2
Power at the workload (TT)         93.5 mW                93.5 mW
=================================  =====================  =====================

The SLVT share of R13 is counted in ``final.v``. The ECO's views were
committed with ``make handoff RUN=R13``; its timing models and constraints
now carry the repairs, and the shift constraints time ``scan_en``.

5. What was not run or stays open
=================================

- B10 misses setup at SS by 8.5 ps on 5 endpoints and hold at FF by 7.0 ps
  on 8 bank write data inputs, so B is not signed off. An ECO of the last
  paths on B10's routed database has not been written. These misses are not
  in ``tb/pending``, whose rows must equal the locked list.
- B's power (90.4 mW) and cells (71,284) miss their targets further than in
  B07 and B08, since 484567d keeps the gates' trees whole above 28
  registers.
- No release run (``make signoff-release``) was made. The three sign-offs
  were not one ``make signoff``: the frozen design was built in the main
  checkout, B10 in a fresh clone whose build folder was then copied into
  the main checkout's, and the ECO in the main checkout from the frozen
  database as built.
- The empty-pass stream relies on random spacing of 0 to 10 cycles between
  its pairs; without it the unrepaired RTL passed all 300 pairs at 8 lanes.
  Its latency bounds assume one pass for each block position, as with
  metadata code 0, and no test covers blocks of several sectors in a
  stream.
- ``check-scan-enable`` fails only on an untimed SE pin; slack is left to
  the sign-off.
- The frozen design keeps all three faults.
