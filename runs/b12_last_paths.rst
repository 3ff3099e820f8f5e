.. ============================================================================
.. b12_last_paths.rst    B's last-path round as a stage of its build
.. ============================================================================

===========================================================
B11 and B12: B's last-path round as a stage of its build
===========================================================

Run B10 (record R13, section 3) failed its sign-off on slack alone: setup
at SS by 8.5 ps on 5 endpoints of the metadata cache, and hold at FF by
7.0 ps on 8 data inputs of the bank macro ``g_bank[0]``, in both modes.
Trial T24 mended them on a copy of B10's layout, timed with the
sign-off's parasitics, but with +0.9 ps of setup and +0.4 ps of hold left.
Runs B11 and B12 make that round a stage of B's build, ``make VARIANT=b
paths``, which starts from the flow's finished database of B10 (the flow's
stages up to ``finish`` have not changed since commit 264f5d5, so ``make``
took B10's databases as built) and writes B's final database, GDS and
views into ``build/velella_tex_b/paths``.

1. The stage
============

``eco/b_paths_extract.tcl`` extracts the finished database in a session
of one corner, with the updated kit's rules and the flow's via
resistances. Its SPEF differed from the sign-off's extraction of B10 only
in the date line (``diff`` without the ``*DATE`` lines gave no output), so
the stage starts from the sign-off's own figures: -8.5 ps of setup at SS
and -7.0 ps of hold at FF.

``eco/b_last_paths.tcl`` then reads that SPEF at both corners and:

- puts a delay cell on its own branch in front of every load pin under
  8 ps of hold at FF (the flow's hold margin) that has setup room at SS,
  the smallest cell first and a larger one, round by round, where hold is
  still short and setup allows;
- swaps the logic of every path under 10 ps of setup at SS to SLVT with
  the flow's own routine (``flow/vt_swap.tcl``), which keeps footprints
  and pins and leaves cells with little hold slack as they are;
- sizes cells only where the swaps leave setup under 3 ps (in neither run
  did it come to that);
- legalises the new cells with all others locked, and routes again only
  the nets that changed. With the incremental route open, the swaps also
  take away the wires of the swapped cells' nets, which are routed with
  the rest. The stage stops if it would route a clock net again.

2. B11
======

B11 ran the stage at commit dd8e614, pinned to seven cores at seven
threads. It added 34 delay cells (21 in front of macro data inputs, 19 of
them on the bank macro ``g_bank[0]``, and 13 in front of registers),
swapped 116 cells to SLVT, and routed 338 nets again with no violation,
in 14.6 minutes. The
stage ran twice on that content, the second time after a change to
comments and to the names of the summary's lines. The content stamps of
the GDS and views did not change, so both runs wrote the same database,
netlist and DEF.

Its recording sign-off passed::

    PASS  slack        36 of 36 items passed, 185 s
    SIGNOFF PASS velella_tex_b: 29 passed; not applicable: frozen, antenna, levels, faults, record

with setup +5.4 ps at SS (the input ``l2_rd_ready`` to a clock-gate
enable of the L2 port, a path that the round leaves to the port budget)
and hold +2.2 ps at FF. The swaps had lifted the setup of the fill select
paths from ``l2_fill_id`` by some 60 ps and cut their hold: the worst
hold, ``l2_fill_id[1]`` to ``u_l2_port.fill_select_low[1]``, had been
above 8 ps before the round. B11's views and figures were not committed;
B12 follows it.

3. B12
======

B12 (commit 5417cf5) mends hold a second time after the swaps, and sizes
the setup room that an endpoint needs for a delay cell by its load: 50 ps
at a macro's data input, where the smallest cell cost 40 to 50 ps of
setup at SS in B11, and 25 ps at a register, where it cost 10 to 20 ps.

B12's first hold round and its swaps are B11's. The second round, after
the swaps, added 8 delay cells in front of registers: the fill select
registers ``fill_select_low[1]``, ``fill_select_low[2]`` and
``fill_select_high[11]``, each fed from ``l2_fill_id``, and five address
registers of the metadata cache's lines. ``fill_select_high[11]``, which
the first round had left at +3.6 ps of hold for want of setup room, now
had 65.7 ps of setup and took a cell. In the stage's own timing, hold at
FF rose from +3.4 ps to +8.0 ps, and setup at SS stayed at +5.4 ps. The
stage added 42 cells, swapped 116, and routed 348 nets again with no
violation, in 15.3 minutes, 12.7 of them in detailed routing.

``make VARIANT=b gds views`` then wrote B12's GDS and views, ``make
handoff-b RUN=B12`` copied them into ``handoff/velella_tex_b`` (the
abstract is unchanged, since the pins did not move), and the recording
sign-off at commit 5417cf5 passed (excerpt ``runs/b12_signoff.txt``)::

    PASS  slack        36 of 36 items passed, 220 s
    SIGNOFF PASS velella_tex_b: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check of ``signoff-frozen`` passed as well: the target checks on
B12's database, the bumps, the reset check on the RTL, the scan flush on
B12's netlist, the banned cells and the views' self-test.

The three runs are listed below, each with its sign-off's figures.

=================================  ============  ============  ============
Figure                             B10           B11           B12
=================================  ============  ============  ============
Sign-off                           FAIL: slack   PASS          PASS
Setup at SS                        -8.5 ps       +5.4 ps       +5.1 ps
Setup at TT, FF                    +110.4,       +110.2,       +111.4,
                                   +173.4 ps     +172.5 ps     +172.5 ps
Hold at FF, both modes             -7.0 ps       +2.2 ps       +6.8 ps
Hold at SS, TT                     +16.1,        +16.1,        +16.1,
                                   +12.6 ps      +11.0 ps      +12.6 ps
Clock-pin slew at TT               56.5 ps       56.5 ps       56.5 ps
Port registers off the mean (SS)   33.5 ps       33.5 ps       33.5 ps
Static IR drop, VDD and VSS        1.99, 1.89%   1.99, 1.89%   1.99, 1.89%
DRC, router violations             0, 0          0, 0          0, 0
Cells routed                       71,284        71,318        71,326
SLVT share                         10.1%         10.3%         10.3%
Cell area                          11,691 um2    11,694 um2    11,694 um2
Wire length                        635,017 um    635,050 um    635,062 um
Power at the workload (TT)         90.4 mW       90.4 mW       90.4 mW
=================================  ============  ============  ============

B12's worst setup path at SS runs from the input ``l2_rd_ready`` to a
clock-gate enable of the L2 port, whose delay is set by the port's input
budget (integration notes, section 4); the round's Vt swaps do not reach
it, and it was +5.4 ps in B10. Its worst hold path at FF runs from
``u_meta_cache.written_address[10]`` to ``u_meta_cache.g_line[3].address[10]``,
which the stage timed above 8 ps with placement estimates on the nets
that it routed again.

4. Not run, and open
====================

- The stage's own figures are timed with placement estimates on the nets
  that it changes. The figures above are the sign-off's, on the routed
  result.
- The hold margin of 8 ps is the flow's; the endpoints that the round
  leaves under it, for want of setup room, are listed in its log
  (``build/velella_tex_b/logs/b_last_paths.log``).
- B's power and cell count stay over their release 1.3 targets and stand
  in ``tb/pending``.
