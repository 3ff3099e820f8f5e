.. ============================================================================
.. s02_derivative_b_synthesis.rst    Derivative B's synthesis by unit
.. ============================================================================

===========================================
S02: derivative B's synthesis by unit
===========================================

1. Runs
=======

Derivative B was synthesized with ``make VARIANT=b synth`` at eight threads
on commit c7a6b15, in run B02, from ``design_b.json`` on the updated kit's
copies (banned cells marked ``dont_use``). Release 1.1's figures come from
its netlist in run R11, which ``make synth`` of this tree gives again byte
for byte (SHA-256 ``ad6d275d368fe137983b5528af03b689bb8d05c2b0395bedb0ef1134f19a398b``).
S01's figures come from older RTL, before the decoder's offset stage was
split, so each change below is measured against R11 on one tree.

2. Cells by unit
================

The table gives the cells of each unit as ``flow/count_cells.py`` wrote
them, with the synthesis buffers included.

=====================  ========  =========  =========  ==========
Unit                   S01       R11        B02        B02 flops
=====================  ========  =========  =========  ==========
``vtex_decoder``       24,644    20,466     19,870     2,421
``vtex_sector_tags``   12,527    13,077     13,200     4,383
``vtex_meta_cache``    11,329    11,650     10,808     3,129
``vtex_filter``        15,824    15,097     7,571      230
``vtex_addr_gen``      5,643     6,339      6,384      966
``vtex_regfile``       6,312     5,680      5,677      1,592
``vtex_result_queue``  1,843     2,079      2,081      733
``vtex_l2_port``       1,248     1,332      1,332      389
``vtex_pending_fifo``  959       1,006      1,006      266
Other                  109       130        130
Total                  80,451    76,842     68,049
=====================  ========  =========  =========  ==========

B's 68,049 cells hold 6,736 synthesis buffers, which the floorplan removes,
so B enters placement with 61,313 cells and 9,330.7 um2 of cell area.

3. Changes and what each saved
==============================

Each change was synthesized alone on release 1.1's kit from the same tree,
so its saving is measured against R11's 76,842 cells.

======================================  ==============================  ============
Change                                  Cause measured                  Cells saved
======================================  ==============================  ============
Filter, one pixel per decoder cycle     Filter 15,097 cells (R11)       7,476
Leaner shift windows, one-hot bank      Decoder 20,466 cells (R11)      529
Wait FIFO carries block coordinates     2,304 wait FIFO flops (S01)     953
All three on the updated kit            n/a                             -165
Synthesis buffers removed at floorplan  6,736 buffers (B02)             6,736
======================================  ==============================  ============

The three changes together on the updated kit give 68,049 cells, 165 more
than their separate savings add up to. The filter's saving is the datapath
of one pixel. The pixel is selected in the decoder's base-add cycle, and the
first pixel's color is held in 32 flops for one cycle, so the latency stays
15 cycles. The wait FIFO dropped from 2,304 to 1,920 flops. The shift windows
moved from one-hot 4-bit and 1-bit selects to two stored fine bits, which
saved about 40 of the 800 cells of each of the 16 shifters. Binary selects
decoded in the shift cycle (1,249 cells a shifter), a plain binary shift
(3,793) and a 32, 4 and 1-bit split (817) were measured and rejected.

Placement adds buffers back. Its timing-driven reweights buffer the whole
netlist, and the trial placement B01 on release 1.1's RTL ended with 10,082
buffers against R11's 10,087, so the removal saves no placed cell (record
B01, section 3).

4. What limits each unit
========================

B stays above the estimate of 45,000 to 55,000 cells. The limits by unit,
without synthesis buffers, are these:

- The decoder (17,052 cells) holds 16 shifters of about 760 cells each. A
  shifter picks 8 bits at any of 518 offsets with AND-OR selects, since the
  kit has no 2:1 mux cell. Its 2,421 flops hold the sector, the lane
  offsets and the texel slots.
- The sector tags (11,890 cells) hold 4,383 flops and 394 clock gates for
  the line state and the tags of the 16-line compare, which are function.
- The metadata cache (10,003 cells) holds 3,129 flops, 1,920 of them the
  16-entry wait FIFO, whose every field is read after it leaves.
- The filter (7,036 cells) is one pixel of four channels, each a radix-4
  digit multiply of two texel differences and a Booth multiply by ``fy``.
- The register file (5,306 cells) holds the shadow and active copies of
  eight descriptors in 1,592 flops, which are function.
- The address generator (5,787 cells) forms eight texel addresses a pass.

No function was cut and nothing was padded. Banned instances: none in B's
netlist (``make VARIANT=b check-banned-b``).
