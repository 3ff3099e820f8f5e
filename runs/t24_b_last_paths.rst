.. ============================================================================
.. t24_b_last_paths.rst    Trial ECO of B10's last setup and hold paths
.. ============================================================================

=================================================
T24: trial ECO of B10's last setup and hold paths
=================================================

Run B10 failed its sign-off on slack alone (record R13, section 3): setup
at SS by 8.5 ps on 5 endpoints of the metadata cache, and hold at FF by
7.0 ps on 8 write data inputs of the bank macro ``g_bank[0]``, in both
modes. The flow's own report after its route repair read those macro
inputs 71 ps short of hold and its repair did not mend them, so the flow
and the sign-off disagree on them. T24 tried ``eco/b_last_paths.tcl`` on a
copy of B10's routed database, timed with the sign-off's own parasitics,
in a scratch folder outside the repository. The script is not in the flow
or in ``make``, and its database is not B's layout.

1. The round
============

Read with the sign-off's SPEF of each corner, the session gave the
sign-off's figures exactly (-8.49 ps and -7.03 ps). The script then:

- put a BUFx2 on its own branch in front of each of the 8 macro pins, the
  first cell of a list from the fastest buffer up to HB4xp67 that gives
  hold at FF of at least 8 ps and keeps setup at SS at 3 ps or more;
- sized cells on the setup paths (``repair_timing -setup`` without
  buffering or Vt swaps), which resized 3 cells, two of them hold delay
  cells taken down from HB4xp67 to BUFx2;
- legalised the new and resized cells with every other cell locked, and
  rerouted 22 nets (105 violations after the first pass, 0 at the end).

The round took 25.8 minutes, 16.3 of them in detailed routing at 7
threads.

2. Sign-off of the trial
========================

``signoff run`` with a copy of B's configuration whose ``[files]`` name the
trial's database and GDS, and ``--only slack,electrical,routing`` and then
``--only clocks,antenna``, passed every item. The worst slack is listed
below beside B10's.

============  ============  ============  ============  ============
Mode, corner  Setup, B10    Setup, T24    Hold, B10     Hold, T24
============  ============  ============  ============  ============
func, SS      -8.49 ps      +0.90 ps      +16.10 ps     +16.10 ps
func, FF      +173.38 ps    +173.38 ps    -7.03 ps      +0.40 ps
shift, FF     +3830.6 ps    +3830.6 ps    -7.03 ps      +0.40 ps
============  ============  ============  ============  ============

The eight mended endpoints read +7.8 to +13.6 ps of hold at FF. The new
worst hold, +0.40 ps at ``wd_in[86]``, was already +0.39 ps in B10, since
the round took only endpoints below zero.

3. Not run, and what follows
============================

DRC, LVS, power, IR, gatesim and the other checks were not run on the
trial, and no views were written from it. The margins are thin: setup at
SS is +0.9 ps and four macro hold paths stay under 3.1 ps at FF. The next
round should take every endpoint under the repair margins, keep the hold
delay cells from being sized down, and become a stage of B's build with
its own folder, views and sign-off.
