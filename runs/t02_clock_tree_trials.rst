.. ============================================================================
.. t02_clock_tree_trials.rst    Clock tree trials on R4's placement
.. ============================================================================

==================================
T02: clock tree trials on R4
==================================

The trials ran ``flow/cts.tcl`` and ``flow/cts_repair.tcl`` on a copy of R4's
``placed.odb`` at three threads, with placement parasitics, and read each
tree with ``flow/clock_report.tcl``. Nothing of them was routed or signed
off. They led to the tree of commit fe733df, which run R5 takes through the
whole flow.

Cause
=====

The tree builder treats clock gates as sinks of a tree of their own and
balances it against the free registers with delay buffers. Synthesis gives
each enable one gate, and 68 gates drive registers spread wider than 40 um,
8,006 registers in all. ``u_filter.u_stage_gate`` drives 384 registers over
132 um x 93 um and stood 113 um from their centre. The trees behind such gates
came out deep, so the builder delayed everything else to match them.

The hold misses into the tag macros at FF (``out_pass`` to ``ce_in``, -89.9
ps in R4) came from the macro hookup. It chose the nearest leaf buffer but
tapped that buffer's parent net, whose driver stood about 74 um away, and the
macro's clock landed 162 ps after ``out_pass`` in R4's final database.
Setup repair after the tree also swapped the ``clk`` port buffer and five
tree buffers to SLVT, which moved ``clk`` ahead of ``ctrl_clk``.

Fix
===

Each gate is copied once for every group of at most 40 of its registers
within 40 um and placed at its group's centre (335 copies, 840 gates), and
the enables, with ``scan_en`` freed, are repaired for slew. The builder
clusters gates by eight within 40 um. Each macro hangs from the leaf-level
net whose driver is nearest, gate leaves included. The drivers of clock nets
(3,954 cells) are held during the repair after the tree.

The table compares R4's ``cts.odb`` with trial T7's, both read by the clock
report.

=============================================  ================  ================
Figure                                         R4                T7
=============================================  ================  ================
``clk`` mean arrival, free and gated, SS       522.8, 538.4 ps   419.8, 431.1 ps
``clk`` gated minus free, SS and FF            +15.5, +19.8 ps   +11.3, +11.3 ps
``clk`` spread, SS and FF                      108.1, 61.6 ps    94.4, 53.1 ps
``ctrl_clk`` mean arrival, SS                  548.9 ps          429.5 ps
Clock-pin slew at TT                           115 ps, 36 over   35.8 ps, none
Worst ``clk`` port register, SS (band 45.4)    48.6 ps           32.0 ps
Setup at SS after the tree's repair            -113.6 ps         -80.0 ps
Setup TNS at SS after the tree's repair        -46.3 ns          -21.6 ns
Worst hold after the tree's repair             -2.5 ps           -19.0 ps
Hold buffers                                   8,325             5,597
=============================================  ================  ================

The trials in order were: gate copies alone (T1, setup -384 ps before repair,
since the enables drove 26 copies with 1.5 ns of slew), enable buffering
(T2), the macro hookup (T3, lost to an edit during the run), both together
(T4, -97.2 ps after repair), copies of at most 20 registers (T5, spread 75
ps but insertion 449 ps and hold repair unfinished), held tree cells (T6,
-80.0 ps) and the ``scan_en`` repair (T7, no slew misses). The builder's
``-balance_levels`` option prints as obsolete (CTS-0132) and was dropped.

Open
====

Clock-pin slew after routing, the tag-macro hold at FF and the equivalence
of the netlist with gate copies were not checked in the trials. Hold after
the tree's repair is worse than R4's (-19.0 ps, at ``u_decoder.shift_pass``
and scan inputs of ``u_addr_gen``). The spread is still 94 ps at SS, from
gate copies with two buffer levels behind them.
