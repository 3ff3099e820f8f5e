.. ============================================================================
.. r8_clean_signoff.rst    Clean build and sign-off of both levels
.. ============================================================================

=============================================
R8: clean build and sign-off of both levels
=============================================

R8 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
e9ba3ae at eight threads. It built the frozen design from synthesis to GDS,
then ran the frozen sign-off, own checks and views beside the kit-update
ECO, its sign-off, checks and views. Before it, the ECO ran on R7c's layout
as run R7d, to read the ECO's pending rows and ``[frozen]`` settings from
the new layout.

1. How the run went
===================

The first invocation stopped in detailed route, where the kernel's
out-of-memory killer ended the router. Two sign-offs of run R7d's ECO ran
beside it on R7c's folder, the intended one and a second one that a
``make -n`` had started (section 4), and R7d's make had run a detailed
route of its own there until a few minutes before. The same ``make
signoff`` was started again in the same clone. Every stage before detailed
route found its stamp current and was kept, and the run went on from
detailed route.
Before the sign-offs began, commit ed4cdd1 was pulled into the clone. It
changes only the ECO's rows in ``signoff/pending`` (from R7d), which the
frozen sign-off does not read.

The stages up to global route gave R7's figures in the table below, but
not R7's layout. Synthesis had already parted: with the same stamp, R8's
``synth.v`` differs from R7's in the eight tie buffers of the kept wires
``u_pending_fifo.credit_up`` and ``credit_down``, which ``insbuf`` listed in
the other order. Floorplan, placement and the tree matched cell for cell.
The tree's repair mirrored two cells the other way (``_126697_`` and a
``u_sector_tags`` cell, a tie in the mirroring cost), and the global route
then differed on 307 nets, from line 57 of its log on (M2 usage 948,210
against 948,212). Detailed route therefore started from other guides
(991,826 against 991,811), and the Vt swap after it swapped 53 cells where
R7 swapped 56. The out-of-memory restart did not cause this: the killed
route's last lines already carried R8's figures, and its stamp was not
rewritten by the restart. Synthesis repeats since commit c1baf5e, which
drops ``keep`` from wires after mapping.

==================================  ==============  ==============
Figure (flow's own, SS)             R7              R8
==================================  ==============  ==============
WNS, TNS after the tree's repair    -65.9, -14.8    -65.9, -14.8
WNS, TNS after global route         -13.2, -0.06    -13.2, -0.06
Global route time                   17 min          18 min
Detailed route time                 32 min          35 min
Cells swapped to SLVT, WNS after    56, +3.6 ps     53, +4.0 ps
==================================  ==============  ==============

The repair after routing buffered the trunk register ``tags_miss_rst_n``,
delayed 72 port registers (71 of them in ``u_l2_port``) and added 110 cells.
Its first detailed route stopped after 8.5 minutes on a pin that the
router could not reach:

::

    [ERROR DRT-1231] Pin u_decoder.shift_middle\[52\]$_SDFF_PP0_/SE does not have access point
    Router attempt 1 stopped with DRT-1231 at u_decoder.shift_middle\[52\]$_SDFF_PP0_
    Router starts with 15 nets of 3 cells unrouted
    Router took 15.2 min, 0 violations
    Figures repaired  slow setup     4.5 ps     0.0 ns  hold   22.5 ps    0.0 ns  slew    0  cap   0
    Figures repaired  fast setup   159.9 ps     0.0 ns  hold    5.5 ps    0.0 ns  slew    0  cap   0

The stage's restart destroyed the wires of that cell's nets and routed
again with no violation, so the stage took 32 minutes against R7c's 19.

2. Frozen sign-off
==================

The recording sign-off gave SIGNOFF PASS with 28 checks passed (excerpt in
``r8_signoff.txt``). Every own check, the views' checks and the views'
self-test passed.

=================================  ==================  ==================
Figure                             R7c                 R8
=================================  ==================  ==================
Sign-off setup at SS               +3.4 ps             +4.0 ps
Sign-off setup TNS at SS           0                   0
Sign-off hold (worst, FF)          +2.3 ps             +5.3 ps
Pins over the slew limit           0 (worst 284.6 ps)  0 (worst 277.8 ps)
Clock-pin slew at TT               49.0 ps             49.0 ps
Port registers off the mean (SS)   0 (39.7 ps)         0 (38.7 ps)
Static IR drop, VDD and VSS        2.67%, 2.39%        2.67%, 2.39%
DRC rules beyond a stock block's   none                none
Cells routed, SLVT share           90,758, 10.3%       90,752, 10.3%
Cell area                          13,852 um2          13,851 um2
Wire length                        714,482 um          714,553 um
Power                              92.8 mW             92.8 mW
=================================  ==================  ==================

The worst setup path is again the input ``sh_rsp_ready`` to the enable of
the gate copy ``u_result_queue.g_entry[5].u_gate.u_icg_copy_1``, and the
worst hold path the input ``l2_fill_id[1]`` to
``u_l2_port.fill_select_low[7]`` at FF. Hold at FF is 5.3 ps, against
R7c's 2.3 ps, from the different detailed route alone.

3. ECO
======

The ECO stage on R8's layout replaced the 164 banned cells and moved none
of the frozen design's cells, as on R7c's. Its figures come from its own
extraction of the updated kit's RC:

::

    banned_replaced                   164
    cells_added                       186
    cells_resized                     180
    cells_moved                         0
    frozen, extracted, new RC    slow max   wns     -0.6 ps  tns       -1.1 ps
    after replacement            slow max   wns    -21.0 ps  tns      -56.3 ps
    after repair                 slow max   wns      0.2 ps  tns        0.0 ps
    ECO routed, extracted        slow max   wns    -13.2 ps  tns      -42.0 ps
    ECO after Vt swap            slow max   wns     -1.2 ps  tns       -2.1 ps

Its whole reroute took 33 minutes at eight threads with no violation. The
sign-off gave SIGNOFF OPEN with 28 checks passed and only setup open
(excerpt in ``r8_eco_signoff.txt``). The ``[frozen]`` check passed with no
cell excepted, and every ECO check, the views' checks and their self-tests
passed.

=================================  ==================  ==================
Figure                             ECO of R6           ECO of R8
=================================  ==================  ==================
Sign-off setup at SS               -88.2 ps            -0.3 ps
Endpoints missing setup            536                 2
Sign-off hold (worst, FF)          +3.5 ps             +5.8 ps
Pins over the slew limit at SS     28 (worst 505 ps)   0 (worst 280.4 ps)
Clock-pin slew at TT               63.7 ps             50.9 ps
Port registers off the mean (SS)   4 (47.4 ps)         0 (39.5 ps)
Static IR drop, VDD and VSS        2.71%, 2.65%        2.67%, 2.43%
DRC rules beyond a stock block's   M9.L.1, V1.M1.EN.1  none
Frozen cells moved                 52                  0
Cells routed, cell area            93,317, 14,308 um2  90,938, 13,857 um2
Power                              100.5 mW            93.4 mW
=================================  ==================  ==================

The two endpoints are the result queue's gate ``g_entry[5]`` and its copy,
behind the input ``sh_rsp_ready``, the frozen design's worst setup path
(+4.0 ps there). Every cell on the path is already SLVT, so the Vt swap
after the reroute cannot mend it, and the ECO has no sizing repair after
its reroute. The path also carries ``hold22410``, a BUFx2 that the frozen
flow put on the input for hold, which adds 21.7 ps at SS. The miss stays in
``signoff/pending``.

4. ECO of R7c's layout (R7d)
============================

R7d ran ``make -o build/velella_tex/final.odb -o build/velella_tex/final.gds
signoff-eco-all`` at six threads in R7c's clone, updated to e9ba3ae. Its
ECO stages gave +0.5 ps after repair and -1.7 ps after the Vt swap on their
own extraction. After the ECO's GDS, the sign-off target's own make rebuilt
the frozen repair after routing, whose inputs had changed since R7c: make
passes no ``-o`` option to the makes that a recipe calls. That rebuild was
stopped. Commit e980d62 adds ``FROZEN_AS_BUILT=1``, which holds the frozen
final database as built in every nested make, and ``make signoff`` now
passes it to its ECO side. It is not yet through a whole run.

R7d's sign-off was then started by hand and gave SIGNOFF FAIL. Its setup missed
by 0.4 ps at the same gate, and the pending rows from R6 for slew,
clock-pin slew, port registers and the two DRC rules failed because
nothing failed under them. Its routing check ended with an error when the
out-of-memory killer stopped one of its sessions, with R8's detailed route
and a second ECO sign-off running beside it. That second sign-off came from
a ``make -n`` of the ECO targets, which runs every recipe line that calls
make, and was stopped. The same memory shortage ended R8's first detailed
route. Commit ed4cdd1 took R7d's results
into the pending list.

5. Not run and left open
========================

- The clock report of the tree stage still shows the trunk register
  (169.8 ps of clock-pin slew at TT) and 8 port registers over the band at
  SS, on placement estimates. The repair after routing mends both.
- The hold margin of 5.3 ps at FF is close to the few picoseconds by which
  a block's hold can read worse in flat timing at the chip level.
- The ECO misses setup by 0.3 ps on two endpoints (section 3).
- ``FROZEN_AS_BUILT`` (section 4) was tried with ``make -n`` on the ECO's
  GDS only. With it, a frozen build whose repair stamp is stale lists only
  the ECO's stages, and without it every frozen stage from synthesis.
- R8's layout is not R7's because synthesis gave the other of its two
  netlists (section 1), not because detailed route failed to repeat. The
  repair after routing then stopped once with DRT-1231 on a scan enable
  whose net the detailed route had landed twice on the pin's M2 shape,
  where R7's landed once. Its restart routed 15 nets of 3 cells afresh
  instead of 10 of 2, so the repaired layout depends on that stop, and a
  rebuild whose first attempt routes clean does not give R8's layout.
- A sizing-only ``repair_timing`` on the ECO's final database with its own
  SPEF, tried in a scratch session, read +0.4 ps before repair where the
  sign-off reads -0.3 ps, and then stopped with a segmentation fault in the
  global router's callback on its first cell swap. The session had not
  opened an incremental global route, which the frozen flow's repair after
  routing does before it edits cells. A repair after the ECO's reroute would
  have to do the same.
