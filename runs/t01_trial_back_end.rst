.. ============================================================================
.. t01_trial_back_end.rst    First clock tree and global route trial
.. ============================================================================

=========================================
T01: clock tree and global route trial
=========================================

This run took the placed database of P02 (RTL of commit 7920adf) through the
new back-end stages by hand, with the scripts as they stood before commit
6bb2c7c, at 8 threads. It was a trial of the scripts and was stopped during
the hold repair of the global route stage. Its figures decided the clock
tree set-up of commit 6bb2c7c and the changes that followed it.

Clock tree
==========

The first tree stopped in the tree builder::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx4_ASAP7_75t_R.

The builder's dummy loads are now left out. The next tree showed three
faults in its latency reports:

- The clock ports are driven by the specification's BUFx2, and the wire to the
  root had 322 ps of slew and 130 to 180 ps of delay. A BUFx16f now stands
  at each clock pin.
- The macro clock pins, taken off before the tree and hung on the nearest
  leaf net afterwards, loaded one leaf with six macros and another with four
  (180 fF, 314 ps of slew). Each macro now gets a buffer of its own beside its
  pins, driven from the net above the nearest register leaf.
- The ctrl_clk tree has 1,593 registers against 12,877 on clk and came out
  291 ps shorter at SS. Buffers at its root now bring its mean register
  arrival to within 8 ps of clk's at SS.

The tree after these fixes, mean register arrival:

==========  ===========  ==========  ===========  ==========
Corner      clk before   clk after   ctrl before  ctrl after
==========  ===========  ==========  ===========  ==========
SS          617.6 ps     527.6 ps    233.6 ps     536.1 ps
FF          348.1 ps     324.4 ps    126.3 ps     304.9 ps
==========  ===========  ==========  ===========  ==========

The clk registers spread from 480 to 596 ps at SS (5% to 95%: 502 to 567 ps),
and the macro clock pins now lie within the registers' range. Neither
``-balance_levels`` nor ``-delay_buffer_derate 0.5`` changed the tree, and
``-no_insertion_delay`` stopped the stage (EST-0104).

Setup and hold after the tree
=============================

Setup at SS before repair was -320.4 ps (TNS -78.7 ns, 1,949 endpoints).
Most of the worst endpoints are clock-gate enables: a gate's clock pin
arrives 150 to 260 ps ahead of the registers that it gates, and the ICGx1's
setup time at SS is 96 ps. The worst enables before repair:

==========  ===============================================  ======================================
Slack ps    Gate                                             Start of the worst path
==========  ===============================================  ======================================
-320.4      ``u_meta_cache.u_stage4_gate``                   metadata macro read data
-302.0      ``u_meta_cache.g_entry[*].u_entry_gate`` (16)    ``u_addr_gen.out_pass``
-236.1      ``u_addr_gen.u_request_descriptor_gate``         ``u_addr_gen.request_fresh``
-206.0      ``u_meta_cache.u_skid_gate``                     registered ``rst_n``
-154.6      ``u_sector_tags`` use gates (36)                 registered ``rst_n``
-115.7      ``u_pending_fifo.u_head_gate``                   tag macro read data
==========  ===============================================  ======================================

Register paths lost 40 to 100 ps against the ideal clocks of P02 by skew and
by the 5% derate on the unshared part of a 530 ps tree. Setup repair brought
WNS to -205.8 ps and TNS to -52.1 ns. Hold before repair had 10,641 failing
endpoints (worst -114.7 ps), two thirds of them scan inputs at FF, where a
chain link joined a gated and a free branch. Hold repair inserted 11,451
buffers and left -77.2 ps (TNS -12.4 ns).

Global route
============

Global route with the layer adjustments of ``settings_backend.tcl`` needed 12
extra iterations and ended with no overflow, in 5 minutes 17 seconds::

    Total          3934452       1651894           41.99%             0 /  0 /  0

On global-route parasitics WNS read -456.8 ps until ``repair_design`` fixed 191
slew violations, then -238.5 ps, and setup repair ended at -176.1 ps. The hold
repair that followed found 4,097 failing endpoints and had not ended after 50
minutes, because each move reroutes incrementally. The run was stopped there.

What followed
=============

- Scan chains are now stitched with the flops behind one clock gate next to
  each other, to remove the chain links between branches.
- The tree stage repairs hold with a margin of 15 ps, and the global route
  stage's hold repair is bounded at 2% of the cells in buffers.
- The clock-gate enables need RTL changes: per-unit copies of the registered
  reset, and coarse early enables with the fine condition in the data path.
  These were not part of this run.
- Detailed routing, fill, GDS and sign-off were not reached.
