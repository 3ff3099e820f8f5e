.. ============================================================================
.. t23_b_gate_trees.rst    Trials of B's clock tree under the gates
.. ============================================================================

==========================================
T23: B's clock tree under the clock gates
==========================================

Record T20 found 2,728 tree buffers under B's 786 clock gates in run R12,
nearly all BUFx12, with 3.2 mW of buffer and pin power and 0.6 mW of wire
at the workload. The builder puts a root and two or more leaf buffers under
every gate, whatever its load: 385 gates drive exactly 8 registers through
three BUFx12. T23 judged changes to the tree stage on R12's placed
database of B, at the clock tree and after its repair, before any full
pass.

1. Method
=========

Each trial ran the flow's ``cts.tcl`` and ``cts_repair.tcl`` at four
threads on a copy of R12's ``placed.odb`` of B, in a scratch build with
R12's updated-kit copies, with the change under trial in the scratch copy
of the scripts. Trial v1, the unchanged flow, wrote a tree and a repaired
database with R12's cell counts (74,454 cells after the repair, 1,819 hold
cells), so the thread count does not change this stage.

Power is the instance power at the workload, corner TT, from ``make
VARIANT=b stage-power`` (commit 9b3a672) on the trial's database, with placement-estimated
parasitics and the activity of R12's sign-off of B. The sign-off adds 9.6
mW of macro allowances to such a figure. On R12's own repaired tree
database the target gives 81.02 mW, against 81.57 mW of instance power in
R12's sign-off on the routed database. Clock-pin slew and the port
registers' spread come from ``flow/clock_report.tcl`` on the repaired
database, with placement estimates.

2. Trials
=========

The trials are listed below with the power and cells of the tree database,
and the cells and timing after the tree's repair (SS setup, FF hold, both
with placement estimates).

=====  =========================================  ========  =======  =======  ========  ========  =====
Trial  Change                                     Tree mW   Tree     Repair   WNS ps    TNS ns    Hold
                                                            cells    cells                        cells
=====  =========================================  ========  =======  =======  ========  ========  =====
v1     None (R12's flow)                          80.75     72,543   74,454   -73.0     -8.6      1,819
v2     Builder's buffer choice derated to 1.0     80.44     72,563   74,677   -43.0     -2.8      2,011
v3     Gates of at most 16 registers drive them   n/a       71,125   73,283   -45.1     -3.9      2,078
v4     Gates of at most 40 registers drive them   77.78     69,851   71,725   -41.0     -1.7      1,771
v6     v4, one buffer where slew > 65 ps at SS    77.99     70,647   72,633   -51.0     -5.6      1,892
v10    v6 at 55 ps, trees kept above 50 um        78.31     70,908   72,855   -50.4     -5.0      1,857
v11    v10, hold margin 5 ps in place of 10       n/a       70,908   72,325   -50.4     -5.0      1,327
v12    v11, scan chains regrouped by clock leaf   n/a       n/a      72,006   -49.7     -4.7      1,015
=====  =========================================  ========  =======  =======  ========  ========  =====

v2 passed ``-sink_buffer_max_cap_derate 1.0`` to the builder, which then
chose BUFx4 as its sink buffer but built as many buffers. It saved 0.31 mW
and needed 192 more hold cells, and was not taken further. v3 and v4 took
out the tree under each gate copy of at most 16 or 40 registers and let the
gate drive them, sized ICGx2, x3 or x4 by register count. v4 saved 2.97 mW
and 2,692 buffers, but its clock report found 5,544 of the 12,526 ``clk``
pins over the 60 ps clock-pin slew limit at TT, worst 115.6 ps: ICGx4
gave up to 120 ps at TT for 20 to 40 registers.

v6 put one buffer at the centre of the registers of each gate whose
registers would see more than 65 ps at SS, upsized from BUFx4 to BUFx12
until they did not. 769 of 778 gates took one. Its clock report gave 57.2
ps at TT on ``u_decoder.out_pixel_enable``, about 30 um from its gate's
BUFx6f,
where the wire sets the slew and TT is only 1.24 times faster than SS,
against 1.39 to 1.59 on nets that the cell sets. Routing raised the worst
clock-pin slew by 7 ps in R12, so 65 ps left too little. At 55 ps, 18
gates stayed over the aim behind a BUFx12, all but one with registers
spread over 53 to 72 um of half perimeter (43 to 58 ps at TT). v10 keeps
the builder's tree for gates whose registers spread over more than 50 um
(86 gates), and buffers the rest at 55 ps:

::

    692 gates without their trees, 2348 tree buffers removed, 86 trees kept
    Round 0: 686 gates over 55 ps at SS, 0 buffered
    Round 4: 0 gates over 55 ps at SS, 686 buffered
    6 gates drive their registers, 686 through one buffer (BUFx8_ASAP7_75t_L 56 BUFx6f_ASAP7_75t_L 112 BUFx4_ASAP7_75t_L 439 BUFx12_ASAP7_75t_L 79); worst clock-pin slew 55.0 ps at SS

A trial at 35 um, with spans wrongly scaled by 1,350 units per micron where
the database has 1,000, kept 235 trees and was stopped in its tree stage.

3. v10 against R12's flow
=========================

The clock report of v10's repaired database is set beside v1's below.

=====================================  ==========  ==========
Figure                                 v1          v10
=====================================  ==========  ==========
Clock-pin slew at TT, ``clk``          36.8 ps     41.4 ps
Clock-pin slew at TT, ``ctrl_clk``     33.6 ps     39.6 ps
Port registers of ``clk`` at SS        27.8 ps     40.0 ps
Port registers of ``ctrl_clk`` at SS   8.9 ps      19.7 ps
Mean ``clk`` arrival at SS             432.8 ps    421.0 ps
Gated registers' spread at SS          108.4 ps    126.6 ps
Instance power, repaired database      81.02 mW    78.60 mW
Clock-tree cells, repaired database    2,955       1,320
=====================================  ==========  ==========

The port registers' limit is 45.45 ps for ``clk`` and 90.9 ps for
``ctrl_clk``; the tree's port step delayed 64 port registers in v10 against
36 in v1. The power of v10's repaired database is 2.43 mW below v1's. The
clock tree gives 2.48 mW, the registers' clock pins take back 0.04 mW
through the slower slews, and the hold cells 0.01 mW. The cells are 1,599
fewer.

4. Ideas judged and left
========================

``repair_timing -recover_power 100`` on R12's repaired tree database
resized 2,007 cells for 0.1% of area and 0.02 mW (81.00 mW by the scratch
session that ``stage-power`` was written from), while the total negative
setup slack at SS grew from 8.6 to 66.3 ns. It was not taken.

5. Hold cells
=============

v11 repaired hold after v10's tree at 5 ps of margin in place of 10. It
took 530 hold cells fewer and left the same worst hold slack on placement
estimates, -7.6 ps at FF, for the repair after routing to mend. In R12's
final database every one of the 1,252 hold cells on a scan input sat on a
chain link between registers of two clock leaves, and in B06's tree
database 1,020 of its 3,023 such links needed one. v12 regroups each chain
by clock leaf after the tree (``flow/scan_restitch.tcl``), which cut the
links between leaves from 3,023 to 1,567 on B06's tree database and the
hold cells after the repair from 1,327 to 1,015. Its worst hold slack after
legalization on placement estimates fell to -15.4 ps, against -7.6 ps, for
the repair after routing to mend.

6. Decision
===========

v10 went into the flow as ``cts(gate_direct_sinks)``,
``cts(gate_direct_span)``, ``cts(gate_slew_ss)`` and ``cts(gate_buffers)``
in ``flow/settings_b.tcl``, so release 1.1's tree is built as before, and
run B06 builds it to sign-off. The hold margin of v11 went into B's
settings for run B07, with the placement of record T22 and the bars of
record T21. The regrouping of v12 went in as ``scan(leaf_order)`` for run
B08.
