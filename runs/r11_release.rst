.. ============================================================================
.. r11_release.rst    Release 1.1: clean build and sign-off of both levels
.. ============================================================================

=========================================================
R11: release 1.1, clean build and sign-off of both levels
=========================================================

R11 is the release run of release 1.1: ``make signoff`` in a fresh clone
of commit 63d0b6b at eight threads, alone on the machine, followed by the
recording sign-offs and ``signoff run --release`` for both levels on its
build. Its views are the hand-off views of both levels.

1. How the run went
===================

R10, a ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
919184e, was stopped during its global route stage after 50 minutes. Every
stage up to the tree had written a database equal byte for byte to R9a's,
but the tree's repair had not: its log agreed with R9a's line for line up
to the detailed placer's mirroring at its end, which mirrored another set
of cells.

::

    R9a   [INFO DPL-0020] Mirrored 32005 instances
          [INFO DPL-0022] HPWL after           592459.3 u
    R10   [INFO DPL-0020] Mirrored 32005 instances
          [INFO DPL-0022] HPWL after           592459.9 u
    R11   [INFO DPL-0020] Mirrored 32006 instances
          [INFO DPL-0022] HPWL after           592460.0 u

Every later stage then starts from another placement, so no view of
timing can repeat R9c's, and the mode constraints name the register
nearest the mean clock arrival, which such a change moves. The ECO's
sign-off would have compared R9c's committed timing models and
constraints with R10's and failed. Commit 63d0b6b keeps only the LEF
abstract under ``[[rebuilt]]``, whose pins come from global placement and
whose obstructions cover each occupied layer whole, and gives the reason in
the integration notes (section 7.6).

R11 ran ``make signoff 'SIGNOFF_ARGS=--record --release'`` in a fresh
clone of 63d0b6b from 02:12 to 05:08 UTC (2 h 56 min). Every stage of both
levels, the own checks, the views and their self-tests ran and passed, but
both sign-off calls stopped at once with

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the make target failed. ``--record`` and ``--release`` can not be given
together. The two halves of ``make signoff`` were then run again in the
same clone with ``SIGNOFF_ARGS=--record``, which rebuilt nothing (each
stage's content stamp held) and ran each sign-off with the same checks and
views again: ``make signoff-frozen`` from 04:32 to 04:52 UTC, beside the
ECO's reroute as in a whole run, and ``make
FROZEN_AS_BUILT=1 signoff-eco-all`` from 05:11 UTC, after the ECO's views.
Then ``signoff run signoff/NAME.toml --release --out
build/signoff/release`` (``release_eco`` for the ECO) ran for each level
on the same build, with the figures recorded by those sign-offs; the
frozen design's from 04:54 UTC beside the ECO's flow, the ECO's from 05:29
UTC. No flow or sign-off job other than these ran on the machine from the
first command to the last; beside them ran only reads of their reports,
``make view-list`` and ``make handoff``.

2. Frozen design
================

Synthesis, floorplan, grid, scan, placement and the tree wrote the same
databases as R9 byte for byte. From the tree's repair on the layout differs
a little (section 1). The flow's own figures at SS are listed below.

==================================  ==============  ==============
Figure (flow's own, SS)             R9              R11
==================================  ==============  ==============
WNS, TNS after placement            -3.0, -0.09     -3.0, -0.09
WNS, TNS after global route         -19.5, -0.07    -19.9, -0.07
Hold buffers, tree / global route   5,557 / 762     5,557 / 762
Detailed route time                 26 min          28 min
WNS after route, after Vt swap      -8.0, +11.2 ps  -8.7, +10.9 ps
Cells swapped to SLVT               140             118
==================================  ==============  ==============

The repair after routing buffered the trunk register ``tags_miss_rst_n``,
delayed 79 port registers with 159 buffers (72 with two, 4 with three, 3
with one) and added 303 cells in all. Its detailed route took 13 minutes
with no violation and no DRT-1231 stop.

The recording sign-off gave SIGNOFF PASS with 28 checks passed, and the
release run SIGNOFF PASS with 29 (the record check too); excerpt in
``r11_signoff.txt``. Every own check, the views' checks and their
self-test passed. The table compares R11 with R9c, figure by figure.

=================================  =====================  =====================  =====================
Figure                             Rebuild of cb12229     R9c                    R11
=================================  =====================  =====================  =====================
Setup at SS, TNS                   +3.4 ps, 0             +11.1 ps, 0            +10.0 ps, 0
Setup at TT, FF                    +107.7, +159.0 ps      +127.0, +173.7 ps      +119.8, +166.3 ps
Hold at FF, TT, SS                 +2.3, +11.1, +16.2 ps  +6.8, +14.9, +22.5 ps  +5.9, +12.4, +19.7 ps
Pins over the slew limit (SS)      0 (284.6 ps)           0 (254.0 ps)           0 (266.3 ps)
Clock-pin slew at TT               49.0 ps                40.0 ps                42.7 ps
Port registers off the mean (SS)   0 (39.7 ps)            0 (37.7 ps)            0 (37.1 ps)
Static IR drop, VDD and VSS        2.67%, 2.39%           2.67%, 2.37%           2.67%, 2.37%
DRC rules beyond a stock block's   none                   none                   none
Cells routed, SLVT share           90,758, 10.3%          90,618, 10.4%          90,616, 10.3%
Cell area                          13,852 um2             13,838 um2             13,837 um2
Wire length                        714,482 um             710,896 um             710,829 um
Power at the workload (TT)         92.8 mW                92.8 mW                92.8 mW
=================================  =====================  =====================  =====================

The first column is the clean ``make signoff`` of commit cb12229, which
rebuilt R7c's layout figure for figure; its figures are read from R7c's
sign-off report. Against it the release run has 6.6 ps more setup at SS
and 3.6 ps more hold at FF. The flow changes between the two are those of
records T14, T15 and R9: hold repair kept off the clock-gate enables,
synthesis that repeats, the repair margins and the port registers'
buffering after routing.

The worst setup path runs between registers, from
``u_pending_fifo.bank_read_row[1]`` to ``u_pending_fifo.looked_valid``. The
worst hold path at FF is ``u_l2_port.fill_phase`` to the scan input of
``u_l2_port.bank_write_data[44]``.

3. ECO
======

The ECO stage on R11's frozen layout replaced the 164 banned cells and
took back no size. Its own figures follow, beside R9c's.

=====================================  ==================  ==================
Figure (flow's own)                    ECO of R9c          ECO of R11
=====================================  ==================  ==================
Cells added, resized, moved            182, 175, 0         193, 176, 0
Frozen layout on the new RC, SS        -9.6 ps             -5.6 ps
After replacement, SS                  -20.9 ps            -14.0 ps
After repair, SS                       +0.4 ps             +0.3 ps
Routed and extracted, SS / FF hold     -7.3 / +7.5 ps      -7.5 / +5.2 ps
After the Vt swap, SS                  +10.3 ps            +10.6 ps
Cells swapped in the Vt swap           292                 229
Cells added after the reroute          55                  23
=====================================  ==================  ==================

The whole reroute took 27 minutes. The repair after the reroute found
setup above its margin, delayed the 11 port registers that the updated RC
had moved out of the band less its margin with one buffer each, added 2
hold buffers, took back no size, and rerouted its nets in 12 minutes with no violation. Its figures
were +10.6 ps at SS and +7.5 ps of hold at FF.

The recording sign-off gave SIGNOFF PASS with 30 checks passed, and the
release run SIGNOFF PASS with 31 (the record check too) (excerpt in ``r11_eco_signoff.txt``).
``[frozen]`` passed with 0 changes in ports, pins, pin order, outline and
placement and no cell excepted, and ``[[rebuilt]]`` found the abstract
equal to the committed one. Every ECO check, the views' checks and their
self-tests passed.

=================================  =====================  =====================  =====================
Figure                             Rebuild of cb12229     ECO of R9c             ECO of R11
=================================  =====================  =====================  =====================
Setup at SS, TNS                   -0.4 ps, 1 endpoint    +10.3 ps, 0            +10.6 ps, 0
Setup at TT, FF                    n/a                    +133.1, +179.1 ps      +114.9, +161.8 ps
Hold at FF, TT, SS                 +3.9 ps at FF          +7.5, +14.4, +21.4 ps  +7.4, +15.3, +19.8 ps
Pins over the slew limit (SS)      n/a                    0 (263.8 ps)           0 (261.5 ps)
Clock-pin slew at TT               n/a                    41.6 ps                41.4 ps
Port registers off the mean (SS)   n/a                    0 (35.5 ps)            0 (35.1 ps)
Static IR drop, VDD and VSS        n/a                    2.68%, 2.40%           2.68%, 2.40%
DRC rules beyond a stock block's   n/a                    none                   none
Frozen cells moved or excepted     0                      0                      0
Cells routed, SLVT share           90,942                 90,855, 10.7%          90,832, 10.6%
Cell area                          n/a                    13,848 um2             13,847 um2
Wire length                        n/a                    710,979 um             711,062 um
Power at the workload (TT)         n/a                    93.5 mW                93.4 mW
=================================  =====================  =====================  =====================

The first column gives the figures that the clean rebuild of cb12229
recorded for its ECO, SIGNOFF OPEN on one setup endpoint; n/a marks a
figure that its record does not hold. Its miss, ``sh_rsp_ready`` to a
result queue gate's enable, reads +18.2 ps in R11's ECO.

The worst setup path of the ECO runs from ``u_decoder.out_request[303]`` to
``u_filter.g_vertical[1].g_channel[3].value[16]``, and the worst hold path
at FF from the input ``l2_fill_data[149]`` to
``u_l2_port.bank_write_data[149]``. The input ``sh_rsp_ready`` reaches the
result queue's gate enables with +23.5 ps in the frozen design and +18.2 ps
in the ECO (integration notes, section 4.1).

4. Views
========

Every view of both levels from R11, as ``make view-list`` wrote it:

===============  ============  ==============  ==============================  ===========  ====================================================================
Level            View          Corner or mode  File                            Bytes        SHA-256
===============  ============  ==============  ==============================  ===========  ====================================================================
velella_tex      GDS           -               ``velella_tex.gds``             142,136,188  ``7b70c137bbeedd1a439e305ec18d216f0bc497a14f2aa94651689a112c6b7961``
velella_tex      LEF abstract  -               ``velella_tex.lef``             144,493      ``a276dcd345d0053047b09259f8d9ac229b4d3ac1379df900d8dd038687e06d8a``
velella_tex      Liberty       slow            ``velella_tex_slow.lib``        440,029      ``2d76ea3174eb925a94cd63e0354204a3dae5eff5a17e66d61fe179688b48d172``
velella_tex      Liberty       fast            ``velella_tex_fast.lib``        439,349      ``ae334cd7aab6720bdd66c1cf15beee542c8a5a2e030bf6279f7773609484c9cf``
velella_tex      Netlist       -               ``velella_tex.v``               12,553,544   ``015a986e2285273c387a06ecb713730ce2a0ef8e4304f0999750a971b38da449``
velella_tex      SPEF          slow            ``velella_tex_func_slow.spef``  170,780,806  ``ecc6334b0796d7b5da228e40cfeccff6235b53124b8756a014825354e35517ab``
velella_tex      SPEF          fast            ``velella_tex_func_fast.spef``  170,780,806  ``ecc6334b0796d7b5da228e40cfeccff6235b53124b8756a014825354e35517ab``
velella_tex      SDC           func            ``velella_tex_func.sdc``        314,796      ``69288e7d213837a6841771c00c3ab3b0736cd09ab7fdd13ea0a96b57397423b5``
velella_tex      SDC           shift           ``velella_tex_shift.sdc``       326,263      ``757887347bda46fd3e36ca430e20d31fe9bd507a8e1f9f7ae528842b8fd85de3``
velella_tex_eco  GDS           -               ``velella_tex.gds``             142,248,816  ``b4092207df7ed0e0f6e7661be9b55023b0f2a7fe09f2b6275a9d091b6a49d8eb``
velella_tex_eco  LEF abstract  -               ``velella_tex.lef``             144,493      ``a276dcd345d0053047b09259f8d9ac229b4d3ac1379df900d8dd038687e06d8a``
velella_tex_eco  Liberty       slow            ``velella_tex_slow.lib``        440,029      ``16929936e1dbaf15b901a2e2859060ce81ba492c25bdd899174f7f3cc7791791``
velella_tex_eco  Liberty       fast            ``velella_tex_fast.lib``        439,354      ``cbd8dd8509c6e39f1f67145d628e955826c82775272c0dc3060d36e2b14c6a94``
velella_tex_eco  Netlist       -               ``velella_tex.v``               12,572,948   ``d30e78392ab5e1a6ff5b21003108573bbbaf30ececf0d408ae6c997593d60a51``
velella_tex_eco  SPEF          slow            ``velella_tex_func_slow.spef``  170,965,507  ``931fb7a365bf6e666cd9db72c5b8ac4c8d18f3fb2abd914815622a36f58f318c``
velella_tex_eco  SPEF          fast            ``velella_tex_func_fast.spef``  170,965,507  ``931fb7a365bf6e666cd9db72c5b8ac4c8d18f3fb2abd914815622a36f58f318c``
velella_tex_eco  SDC           func            ``velella_tex_func.sdc``        316,816      ``8d008dc3b41e45dcbbe83ff7e1931a8f81338a367715581bff90430c3e0905d0``
velella_tex_eco  SDC           shift           ``velella_tex_shift.sdc``       326,263      ``4e78a8f25261ee1d7b187c86e3016e0e2397b7486ebe7124131a6c448efcd3e9``
===============  ============  ==============  ==============================  ===========  ====================================================================

Both SPEF files of a level hold one extraction, because the kit has one set
of extraction rules (integration notes, section 7.1).

``make handoff RUN=R11`` copied the ECO's abstract, both timing models and
both mode constraints into ``handoff/velella_tex_eco`` with a note of the
run and commit. The abstract is R9c's byte for byte, and the sign-off's
``[[rebuilt]]`` compared it. The models and constraints differ from R9c's
and are not compared (section 1).

5. Not run and left open
========================

- The detailed placer's mirroring at the end of the tree's repair does not
  repeat from run to run (section 1). Its cause inside the placer was not
  looked for, and no stage was changed for it. A rebuild of this commit
  gives its own timing figures, close to these.
- ``--record`` and ``--release`` in one call stop with SIGNOFF ERROR, so
  the sign-offs ran in a second invocation of ``make`` on the same build
  (section 1).
- The tree stage left 79 port registers outside the band at SS (the same
  report as R9's), which the repair after routing mended with 159 buffers.
