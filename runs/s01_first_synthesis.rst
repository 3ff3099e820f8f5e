.. ============================================================================
.. s01_first_synthesis.rst    First full synthesis and the decoder width
.. ============================================================================

=====================================
S01: first synthesis and lane count
=====================================

The complete RTL was synthesized at both decoder widths with the project's
synthesis script (``make synth DECODE_LANES=4`` and ``DECODE_LANES=8``, 4
threads each), mapped at the SS corner with LVT, RVT and SLVT cells. The RTL
was the working tree on top of commit eadfe83, before the decoder's offset
stage was split in two. Cells by unit, as written by ``flow/count_cells.py``:

=====================  ============  ============  ======
Unit                   4 lanes       8 lanes       Plan
=====================  ============  ============  ======
``vtex_decoder``       24,644        43,806        30,000
``vtex_filter``        15,824        15,731        5,000
``vtex_sector_tags``   12,527        13,075        8,000
``vtex_meta_cache``    11,329        11,116        6,000
``vtex_regfile``       6,312         6,312         2,500
``vtex_addr_gen``      5,643         5,625         3,000
``vtex_result_queue``  1,843         1,843
``vtex_l2_port``       1,248         1,248         1,500
``vtex_pending_fifo``  959           960           1,000
Other                  109           109
Total                  80,451        99,838        57,000
=====================  ============  ============  ======

Both totals include about 8,000 two-input buffers that ABC inserts. The 4-lane
total lies 30,451 cells from 50,000 and the 8-lane total 49,838, so
``DECODE_LANES`` is set to 4. No logic was added or removed to reach a size.
At 4 lanes the one-pass hit latency is 15 cycles, at the limit, and the
throughput goal holds as one sample per cycle times two decoder cycles per
pass.

The decoder exceeds its plan because each of the 32 shifters at 8 lanes costs
about 1,160 cells without a 2:1 mux cell. The filter, the register file and
the two caches are also larger than planned. The wait FIFO holds 2,304 flops
of the metadata cache, and the register file holds both shadow and active
copies of eight descriptors.

Instances that the kit's late update will ban (xp33 cells and three-group
AOI and OAI cells), which the frozen flow does not avoid:

=====================  ========  ========
Cell                   4 lanes   8 lanes
=====================  ========  ========
``AOI211x1`` (R, SL)   172       156
``AOI221x1`` (R, SL)   45        54
Total                  217       210
=====================  ========  ========

No xp33 cell appears, because the flow's stock exclusion list already bars
every ``*xp*`` cell for its own reasons. The SLVT share at 4 lanes is 11.7%
(9,449 of 80,451 cells).
