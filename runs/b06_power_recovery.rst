.. ============================================================================
.. b06_power_recovery.rst    Full passes B06 to B08 of B's power recovery
.. ============================================================================

=============================================
B06 to B08: full passes of B's power recovery
=============================================

Release run R12 signed off B at 91.17 mW at the workload, corner TT, with
74,870 cells placed and routed. The targets of B's next revision are at
most 86.6 mW and at most 68,000 cells, in the flow alone. Records T20 to
T23 found where the power goes and judged each change at placement or after
the tree. This record gives the three full passes that built the changes
to sign-off, each with ``make VARIANT=b signoff-frozen THREADS=7`` in a
fresh clone, pinned to seven cores. None is a recording sign-off, so the
``record`` check compares each with R12's row of ``runs/signoff.csv`` and
fails where power and cell area moved more than its tolerance, and
``rebuilt`` fails while the committed views are R12's.

1. Passes
=========

The three passes and what each added are listed below.

=====  =======  ======================================================
Run    Commit   Change over R12's flow
=====  =======  ======================================================
B06    c0f4f4f  Gates drive their registers through one buffer at most
                (record T23, v10)
B07    34592c7  B06, with placement's small buffer trees taken out
                (T22), hold repair after the tree at 5 ps (T23, v11),
                and the M8 bars with the chip's bump pattern (T21)
B08    15ca67e  B07, with scan chains regrouped by clock leaf (T23,
                v12) and the gates' trees kept above 40 um of register
                spread in place of 50 um
=====  =======  ======================================================

2. B06
======

B06's sign-off gave SIGNOFF FAIL with 27 checks passed. Apart from
``rebuilt`` and ``record``, it failed the clock-pin slew limit at TT::

    FAIL  clocks       14 of 16 items passed, 1172 s
            fail slew/func/TT: 66.576 ps (at most 60), u_meta_cache.g_entry[8].entry[42]$_DFF_P_/CLK; 12 of 14119 pins over
    figures: ... cell_area_um2=11763 wire_length_um=6.1769e+05 power_mw=88.84 period_ns=0.909 setup_slack_ns=0.006253 hold_slack_ns=0.006835 ...

The twelve pins are the registers of one metadata-cache gate copy behind a
BUFx12, 30 registers over 45 um of half perimeter, whose net the tree stage
had estimated at 37.1 ps at TT. Over B06's 686 gate buffers the routed
slew at TT came to 1.04 times the tree's estimate at the median and up to
1.8 times, and every net above 52 ps had its registers spread over more
than 40 um. Commit 15ca67e therefore keeps the builder's tree above 40 um.
Every other check passed, with the setup, hold, IR drop and power figures
of section 5.

``make VARIANT=b power-breakdown`` on B06 gave 2.03 mW for the tree
buffers, against 4.23 mW in R12 (record T20), and 3.62 mW for the clock
nets, against 3.93 mW. The registers' clock pins took 0.04 mW more through
the slower slews, and global routing's repair added 692 cells, against
381.

3. B07
======

B07's sign-off gave SIGNOFF FAIL with 27 checks passed, failing
``clocks`` as B06 did, with ``rebuilt`` and ``record``::

    FAIL  clocks       14 of 16 items passed, 1068 s
            fail slew/func/TT: 76.164 ps (at most 60), u_meta_cache.g_entry[10].entry[111]$_DFF_P_/CLK; 56 of 14119 pins over
    PASS  drc          3 of 3 items passed, 1294 s
    PASS  ir           2 of 2 items passed, 1008 s

Its placement moved the registers, and five metadata-cache gates of 30
registers over 45 to 49 um, and one result-queue gate of 36 registers over
40.7 um, read 55.8 to 76.2 ps at TT, routed. Every gate buffer whose registers spread over at
most 40 um read at most 47.5 ps, which B08's limit keeps.

B07 is the first full pass with the M8 bars of record T21 and the chip's
bump pattern. DRC passed on the sign-off's deck, and the drop stayed under
2% on both rails::

    drop/VDD pass 1.9843 % (at most 3), 13.9 mV at u_sector_tags.g_tag[1].u_tag_ram.u_macro (44.801, 133.344)
    drop/VSS pass 1.8953 % (at most 3), 13.3 mV at u_pending_fifo.u_fifo_ram.u_macro_0 (47.936, 17.712)

Its placement had 67,087 cells before the tree (record T22's trial t22x3
wrote the same count), and its final database 71,076, with 3,287 placement
buffers against R12's 6,482 and 1,866 hold cells against 2,058. The hold
repair after the tree placed 1,333 of them and the repair after routing the
rest. Power came to 88.46 mW.

``make VARIANT=b power-breakdown`` on B07 put 3.43 mW on the 3,335 cells
of global placement, against 6.12 mW on 6,525 in B06, and 1.95 mW on the
2,139 cells that detailed placement added or kept, against 0.36 mW on
1,042. The switching of the nets whose buffers went out moved onto their
synthesized drivers, whose data logic rose from 11.79 to 12.51 mW. From
B06 to B07 the power fell by 0.38 mW in all.

4. B08
======

B08 added the scan chains regrouped by clock leaf and kept the builder's
tree for gates whose registers spread over more than 40 um (186 gates,
against 87 at 50 um in B07). The tree stage's log::

    592 gates without their trees, 1968 tree buffers removed, 186 trees kept
    6 gates drive their registers, 586 through one buffer (BUFx6f_ASAP7_75t_L 92 BUFx4_ASAP7_75t_L 435 BUFx8_ASAP7_75t_L 33 BUFx12_ASAP7_75t_L 26); worst clock-pin slew 55.0 ps at SS
    Scan chains by clock leaf: 3497 links between leaves before, 1772 after, 25 buffers left unloaded removed

The final database holds 70,897 cells, with 1,435 hold cells against
B07's 1,866 and 1,600 tree cells against 1,322. Its sign-off first stopped
when the machine's disk filled during its power and gatesim checks, and
``signoff run`` ran again on the same build, with the own checks after it.
That sign-off gave SIGNOFF FAIL with 27 checks passed, failing ``clocks``
on one metadata-cache gate of 30 registers over 39.9 um behind a BUFx12,
with ``rebuilt`` and ``record``::

    FAIL  clocks       14 of 16 items passed, 974 s
            fail slew/func/TT: 65.819 ps (at most 60), u_meta_cache.g_entry[0].entry[79]$_DFF_P_/CLK; 9 of 14119 pins over

Setup at SS fell to +3.4 ps and hold at FF to +3.8 ps, and power rose to
88.72 mW, 0.26 mW over B07's, with 186 trees kept against 87.

5. Figures
==========

The figures of R12 and the three passes are listed below, each from its
own sign-off.

==============================  ========================  ========================  ========================  ========================
Figure                          R12                       B06                       B07                       B08
==============================  ========================  ========================  ========================  ========================
Power at the workload, TT (mW)  91.17                     88.84                     88.46                     88.72
Clock network power (mW)        8.62                      6.12                      6.12                      6.39
Cells placed and routed         74,870                    73,558                    71,076                    70,897
Cell area (um2)                 12,188                    11,763                    11,565                    11,588
Setup at SS (ps)                +6.4                      +6.3                      +6.4                      +3.4
Hold at FF (ps)                 +7.8                      +6.8                      +5.2                      +3.8
Clock-pin slew at TT (ps)       43.9                      66.6                      76.2                      65.8
Port registers, SS (ps)         33.6                      37.0                      37.9                      32.7
IR drop, VDD and VSS (%)        2.30, 2.09                2.24, 2.08                1.98, 1.90                1.98, 1.90
Checks failed                   none                      clocks, rebuilt, record   clocks, rebuilt, record   clocks, rebuilt, record
==============================  ========================  ========================  ========================  ========================

6. What limits the targets
==========================

The power target needs 86.6 mW. ``make VARIANT=b power-breakdown`` on
B07 puts 63.87 mW in the macros and the registers' clock pins, which the
flow does not move: the macros' clock pins draw 47.35 mW whatever their
activity, 30.07 mW of it in cycles whose enable is low, their data pins
and leakage 1.77 mW, the allowances that the sign-off adds 9.60 mW, and
the registers' clock pins 5.15 mW, 3.83 mW of it on edges that change
nothing. Of the 24.60 mW that the flow reaches, the tree buffers are down
to 2.03 mW and the clock nets to 3.63 mW, and the rest is data logic and
its buffers, whose switching follows the wire of the placement. B07 is
1.86 mW over the target, about 8% of what the flow reaches, while the
macros' clock pins with the enable low, which only the RTL can gate, hold
30.07 mW (record T20, section 5).

The cell target needs 68,000. Of B08's 70,897 cells, 62,194 are fixed
before placement: 46,686 synthesized cells, 14,119 registers, 786 clock
gates and the 603 port buffers that sign-off requires. The flow added the
other 8,703: 3,288 placement buffers on nets of 16 loads or more, which
record T22 found the placement's rebuffering to need fewer of than a
repair on the final placement, 1,600 tree cells, 1,435 hold cells, and
2,380 repair and tie cells. The target leaves the flow 5,806 cells, 33%
fewer than B08 used, after three passes that took 31% off R12's 12,676.
Fewer synthesized cells would need B's synthesis to map for area, which
the flow shares with release 1.1 and which sets B's setup margin.

7. Decision
===========

Both targets stand in ``signoff/pending`` with their best figures and what
limits them. None of the three passes met every other limit, since each
failed the clock-pin slew limit, so B's hand-off views stay R12's and
release 1.3 waits for a pass within every limit. Commit 484567d keeps the
builder's tree for gates of more than 28 registers, since every gate
buffer net of the three passes that read more than 48 ps at TT, routed,
drove 30 registers or more or spread over more than 40 um. No pass has
built it.
