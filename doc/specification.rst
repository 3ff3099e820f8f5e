.. ============================================================================
.. specification.rst    Velella-TEX texture unit specification
.. ============================================================================

==========================================
Velella-TEX texture unit: specification
==========================================

1. Design
=========

Velella-TEX is the texture unit of one shader core. It takes bilinear sample
requests for two pixels, reads delta-compressed RGBA8 render targets through a
metadata cache and a four-way sector cache, decodes the residuals and filters
the texels. Results return in request order. The block is closed flat on ASAP7
at 1.1 GHz at the SS corner (0.63 V, 100 C) with 12 SRAM macros.
Derivative B, the same block in a smaller outline on the updated kit, is
described in section 9.

The main figures are listed below.

===================================  =========================================
Item                                 Value
===================================  =========================================
Core clock ``clk``                   909 ps (1.1 GHz)
Control clock ``ctrl_clk``           1818 ps, ``clk`` divided by two
Scan shift clocks                    10 ns on the ``clk`` and ``ctrl_clk`` pins
Hit throughput                       2 samples per cycle at 8 lanes, 1 at 4
Hit latency, one pass                14 cycles at 8 lanes, 15 at 4
Hit latency, n passes                14 + n - 1 cycles at 8 lanes
Sector cache                         16 KB, 64 sets of 4 ways, 64-byte sectors
Metadata cache                       16 lines of 64 bytes, fully associative
Outstanding L2 reads                 128 sector reads and 16 metadata reads
Surface descriptors                  8
===================================  =========================================

2. Ports
========

All interfaces except AXI4-Lite are valid/ready channels. A transfer happens
in a cycle in which both valid and ready are high. A valid, once raised, is
held with its data until the transfer, except that a reset that closes a port
drops its valid without a transfer. The ports are listed below by
interface.

=========================  =====  =====  ==========  ==================================
Port                       Dir    Width  Clock       Function
=========================  =====  =====  ==========  ==================================
``clk``                    in     1                  Core clock
``ctrl_clk``               in     1                  Control clock
``rst_n``                  in     1      clk         Core reset, active low
``ctrl_rst_n``             in     1      ctrl_clk    Control reset, active low
``sh_req_valid``           in     1      clk         Sample request valid
``sh_req_ready``           out    1      clk         Sample request ready
``sh_req_data``            in     112    clk         Sample request word
``sh_rsp_valid``           out    1      clk         Result valid
``sh_rsp_ready``           in     1      clk         Result ready
``sh_rsp_data``            out    72     clk         Result word
``l2_rd_valid``            out    1      clk         L2 read valid
``l2_rd_ready``            in     1      clk         L2 read ready
``l2_rd_addr``             out    40     clk         Sector byte address, bits 5:0 zero
``l2_rd_id``               out    8      clk         Read ID
``l2_fill_valid``          in     1      clk         Fill beat valid
``l2_fill_ready``          out    1      clk         Fill beat ready
``l2_fill_data``           in     256    clk         Fill beat, low half of a sector first
``l2_fill_id``             in     8      clk         Fill ID, equal to the read ID
``axi_awvalid``            in     1      ctrl_clk    Write address valid
``axi_awready``            out    1      ctrl_clk    Write address ready
``axi_awaddr``             in     8      ctrl_clk    Write byte address
``axi_wvalid``             in     1      ctrl_clk    Write data valid
``axi_wready``             out    1      ctrl_clk    Write data ready
``axi_wdata``              in     32     ctrl_clk    Write data
``axi_wstrb``              in     4      ctrl_clk    Write byte strobes
``axi_bvalid``             out    1      ctrl_clk    Write response valid
``axi_bready``             in     1      ctrl_clk    Write response ready
``axi_bresp``              out    2      ctrl_clk    Write response, always OKAY
``axi_arvalid``            in     1      ctrl_clk    Read address valid
``axi_arready``            out    1      ctrl_clk    Read address ready
``axi_araddr``             in     8      ctrl_clk    Read byte address
``axi_rvalid``             out    1      ctrl_clk    Read data valid
``axi_rready``             in     1      ctrl_clk    Read data ready
``axi_rdata``              out    32     ctrl_clk    Read data
``axi_rresp``              out    2      ctrl_clk    Read response, always OKAY
``scan_en``                in     1                  Scan enable, 0 in functional mode
``scan_in``                in     8                  Scan chain inputs
``scan_out``               out    8                  Scan chain outputs
=========================  =====  =====  ==========  ==================================

2.1 Request word
----------------

The request word carries two pixels. Coordinates are signed fixed-point
numbers with 16 integer and 8 fraction bits, in texels. The fields are listed
below.

==========  =============  ==================================================
Bits        Field          Meaning
==========  =============  ==================================================
23:0        ``u0``         Pixel 0 horizontal coordinate
47:24       ``v0``         Pixel 0 vertical coordinate
71:48       ``u1``         Pixel 1 horizontal coordinate
95:72       ``v1``         Pixel 1 vertical coordinate
98:96       ``desc``       Surface descriptor index
106:99      ``tag``        Returned with the result
108:107     ``enable``     Pixel enables, bit 107 for pixel 0
109         ``wrap_u``     0 clamp to edge, 1 power-of-two wrap, horizontal
110         ``wrap_v``     0 clamp to edge, 1 power-of-two wrap, vertical
111         ``point``      1 point sampling, 0 bilinear
==========  =============  ==================================================

2.2 Result word
---------------

Every accepted request returns exactly one result, in request order, whatever
its pixel enables and descriptor. The fields are listed below.

==========  ==========  =====================================================
Bits        Field       Meaning
==========  ==========  =====================================================
31:0        pixel 0     RGBA8, R in bits 7:0, A in bits 31:24
63:32       pixel 1     RGBA8, R in bits 39:32
71:64       ``tag``     The request's tag
==========  ==========  =====================================================

A disabled pixel returns zero. Both pixels return zero when the request's
descriptor is disabled at the sampling edge (section 5.3). A reset of
``rst_n`` discards the results of requests that have not been transferred.

3. Surfaces and compressed format
=================================

3.1 Surface layout
------------------

A surface is a grid of 8x8 texel blocks. Each block has a 2-bit metadata code
and a slot of 256 bytes, four 64-byte sectors, of which it uses
``code + 1``. Blocks are numbered in rows with a pitch of
``2^pitch_shift`` blocks::

    block_index = (by << pitch_shift) + bx          # bx = x >> 3, by = y >> 3
    block_addr  = data_base + block_index           # 32 bits, modulo 2^32
    sector byte address = {block_addr, sector[1:0], 6'b0}

The metadata of 256 consecutive blocks forms one 64-byte metadata line. The
code of a block is held in bits ``2*i+1:2*i`` of its line, with
``i = block_index[7:0]``::

    line address (bits 39:6) = {meta_base, 2'b00} + block_index[23:8]

``block_index`` is 24 bits wide (23:0) and is computed modulo 2^24. Bit ``k``
of a metadata line is bit ``k mod 8`` of byte ``k / 8``, as in a sector.
Software chooses ``pitch_shift`` so that ``2^pitch_shift`` is at least the
width in blocks. A smaller value is legal and makes rows share blocks.

3.2 Subblocks and sectors
-------------------------

A block holds four 4x4 subblocks. Subblock ``s = 2 * y[2] + x[2]`` and the
texel within it is ``t = 4 * y[1:0] + x[1:0]``. The code places the
subblocks in sectors as listed below.

======  ==========  ==========  ==========  ==========  =====================
Code    Sector 0    Sector 1    Sector 2    Sector 3    Form
======  ==========  ==========  ==========  ==========  =====================
0       0, 1, 2, 3                                      Compressed
1       0, 1        2, 3                                Compressed
2       0, 1        2           3                       Compressed
3       0           1           2           3           Raw
======  ==========  ==========  ==========  ==========  =====================

3.3 Bit order of a compressed sector
------------------------------------

A sector is 512 bits. Bit ``k`` of the sector is bit ``k mod 8`` of byte
``k / 8``, and byte 0 is at the sector's lowest address. A compressed sector
holding ``n`` subblocks (in increasing subblock order, position ``j`` from
0 to ``n - 1``) has two parts.

Headers come first, one 11-bit header for each held subblock and channel at
bit ``44 * j + 11 * c`` (channel ``c``: 0 R, 1 G, 2 B, 3 A). Bits 7:0 of a
header are the base and bits 10:8 the residual width ``w`` (0 to 7).

Residual fields follow at bit ``44 * n``, packed without gaps in the order
subblock, channel, texel. The field of texel ``t`` of header ``(j, c)``
starts at::

    offset(j, c, t) = 44 * n + 16 * S(j, c) + t * w(j, c)

where ``S(j, c)`` is the sum of the widths of all headers that come before
``(j, c)`` in the order ``(0, R), (0, G), ..., (j, c - 1)``. A field is ``w``
bits wide, least significant bit first, and holds a two's-complement
residual. The texel's channel is::

    value = (base + sign_extend(field, w)) mod 256      # w = 0 gives base

The encoder must keep ``44 * n + 16 * (sum of all widths) <= 512``. A decoder
reads bits at and above 512 as zero, so a sector that breaks this rule still
decodes to a defined value.

3.4 Raw sectors
---------------

With code 3, sector ``s`` holds subblock ``s`` as 16 texels of 32 bits. Texel
``t`` is bits ``32 * t + 31 : 32 * t``, R in the lowest byte.

4. Sampling
===========

4.1 Footprint
-------------

Each enabled pixel reads a 2x2 footprint. For bilinear sampling, with ``u``
in 1/256 texel::

    x   = u - 128                                   # half-texel offset
    x0  = x >> 8                                    # floor, 17 bits signed
    fx  = x[7:0]
    x1  = x0 + 1

For point sampling ``x0 = u >> 8``, ``x1 = x0`` and ``fx = 0``. The same
holds for ``v``, ``y0``, ``y1`` and ``fy``. Texel ``4 * p + k`` of the request
is texel ``k`` of pixel ``p``, with ``k`` = 0 for ``(x0, y0)``, 1 for
``(x1, y0)``, 2 for ``(x0, y1)`` and 3 for ``(x1, y1)``.

4.2 Addressing modes
--------------------

Each coordinate is mapped into the surface before use. With ``W`` the width
(``width_m1 + 1``)::

    clamp:  xc = x < 0 ? 0 : x > W - 1 ? W - 1 : x
    wrap:   xc = clamp(x & (W - 1))

Wrap is exact for a power-of-two width. For any other width the result is
still defined by the formula. Heights are treated alike.

4.3 Filter
----------

Weights run from 0 to 256, so a weight of 1.0 is exact. For each pixel and
channel, with the four texels ``t0`` to ``t3``::

    h0  = t0 * (256 - fx) + t1 * fx
    h1  = t2 * (256 - fx) + t3 * fx
    out = (h0 * (256 - fy) + h1 * fy + 32768) >> 16

A constant surface therefore returns its constant at every fraction. Point
sampling returns the texel unchanged.

4.4 Passes
----------

A request is split into passes, one for each sector of each block position
(``x >> 3``, ``y >> 3``) that its enabled texels touch. Address generation
splits it by block position, in the order in which the block positions first
occur among texels 0 to 7. Two block positions that share a block index under
a small ``pitch_shift`` take separate passes, even where they read the same
sector. The metadata stage then splits each block by sector in increasing
sector order. A request with no enabled pixel, or whose descriptor is
disabled, becomes one empty pass that makes no cache access and returns
zeros. The number of passes ``n`` is therefore between 1 and 8.

5. Registers
============

The register file is an AXI4-Lite slave on ``ctrl_clk`` with an 8-bit byte
address. Accesses are 32-bit words. The low two address bits are ignored.
Byte strobes apply to writes. Every access returns OKAY. Unmapped addresses
read as zero and ignore writes. A write is taken when both ``axi_awvalid``
and ``axi_wvalid`` are high, and one write and one read can be outstanding.

5.1 Register map
----------------

The map is listed below. ``n`` is the descriptor index, 0 to 7.

=============  ==================  ======  ======================================
Address        Name                Access  Fields
=============  ==================  ======  ======================================
0x00 + 16n     ``DESC_DATA``       RW      31:0 ``data_base``, sector data address bits 39:8
0x04 + 16n     ``DESC_META``       RW      31:0 ``meta_base``, metadata address bits 39:8
0x08 + 16n     ``DESC_SIZE``       RW      13:0 ``width_m1``, 29:16 ``height_m1``
0x0C + 16n     ``DESC_CTRL``       RW      3:0 ``pitch_shift``, 31 ``enable``; a write commits
0x80           ``CONTROL``         RW1S    0 ``invalidate``, cleared by the core
0x84           ``STATUS``          RW1C    0 ``invalidate_done``, 1 ``disabled_read``
=============  ==================  ======  ======================================

Unlisted bits read as zero. All registers reset to zero, so every descriptor
resets disabled.

5.2 Descriptor writes
---------------------

Writes to the four words of a descriptor go to shadow registers. A write to
``DESC_CTRL`` updates its shadow and then commits all four shadows to the
active descriptor at the ``ctrl_clk`` edge that ends the cycle in which the
write is taken, whatever its strobes. A request accepted before that edge uses
the old descriptor. Reads return the shadow
registers. The core reads only active descriptors, so it never sees a
descriptor half written.

5.3 Descriptor sampling
-----------------------

The active descriptor selected by ``desc`` is captured at the edge that
follows the edge at which the request is accepted, whether or not the request
then waits. Every pass of the request uses the captured copy. A commit takes
effect for a request accepted at or after the commit edge. A control reset
never reaches an accepted request, because ``sh_req_ready`` falls with the
registered control reset one ``ctrl_clk`` cycle before the descriptors clear.

``sh_req_ready`` therefore depends on two ``ctrl_clk`` registers, the
registered control reset and ``CONTROL.invalidate``, as well as on ``clk``
registers, so that the port closes in the cycle in which either changes. This
is not a clock-domain crossing. ``ctrl_clk`` is ``clk`` divided by two, with
rising edges that coincide at the pins, so a ``ctrl_clk`` register changes
only at a ``clk`` edge and its path to the port is a single-cycle ``clk``
path. It is timed with the 10 ps allowed between the two clock pins added to
its uncertainty, and the sign-off treats the two clocks as related.

5.4 Invalidate
--------------

Writing 1 to ``CONTROL.invalidate`` sets it, and it reads 1 until the core has
finished. The core then holds ``sh_req_ready`` low, waits until no pass or L2
read is outstanding, clears every metadata and sector line, and reports done.
Results waiting in the result queue do not delay it. ``STATUS.invalidate_done``
then sets, and ``CONTROL.invalidate`` clears no more than two ``ctrl_clk``
cycles later. Writing 0 has no effect, and so has writing 1 while
``CONTROL.invalidate`` reads 1. A reset of ``ctrl_rst_n`` withdraws a running
invalidate without setting ``STATUS.invalidate_done``. Results of requests accepted before the write
are returned normally. The request is held in the control domain until done is
recorded there, so a reset of ``rst_n`` alone during an invalidate delays it
but never loses it.

5.5 Status
----------

``STATUS.disabled_read`` sets when a request whose captured descriptor is
disabled passes address generation, no later than the cycle in which its
result is valid. Both status bits stay set until written with 1. A set in the same cycle as a
write of 1 leaves the bit set.
A core event reaches the control domain through a held flag and an
acknowledge, so no event is lost between two ``ctrl_clk`` edges. Events that
are held while ``ctrl_rst_n`` is low are discarded.

6. Pipeline
===========

6.1 Stages
----------

Passes keep request order through every stage. The stages of a one-pass hit
are listed below. Cycle 0 is the cycle in which the request is accepted.

=====  ===========================  =========================================
Cycle  Unit                         Work
=====  ===========================  =========================================
0      ``velella_tex``              Request and descriptor captured
1      ``vtex_addr_gen``            Half-texel offset, floor, clamp or wrap
2      ``vtex_addr_gen``            Block split, block index, line and sector bases
3      ``vtex_meta_cache``          Line compare, miss queue, metadata read address
4      ``vtex_meta_cache``          Code select, sector split, tag read address
5      ``vtex_sector_tags``         Tag compare, way select, pending FIFO write
6      ``vtex_pending_fifo``        Line state check, bank read issued
7      ``vtex_decoder``             Sector register
8      ``vtex_decoder``             Header parse, width prefix sums
9      ``vtex_decoder``             Field offsets, header select
10     ``vtex_decoder``             Variable shift
11     ``vtex_decoder``             Base add, texel register
12     ``vtex_filter``              Horizontal weights
13     ``vtex_filter``              Vertical weights, rounding, result queue
14     ``vtex_result_queue``        ``sh_rsp_valid`` high
=====  ===========================  =========================================

With ``DECODE_LANES`` at 4, each pass spends two cycles in the decoder, first
texels 0 to 3 and then texels 4 to 7. The one-pass hit latency is then 15
cycles, and ``sh_req_ready`` is low in the cycle after each accepted request.
The pending FIFO issues at most one pass every two cycles, and it takes
passes from the sector tags no faster, because its space output falls for
the cycle after each write. Hits of several passes therefore cannot fill it.

6.2 Latency and throughput
--------------------------

The hit latency is the number of cycles that a request is in flight, from
the cycle in which it is accepted to the first cycle in which its result is
valid. It is defined for a request whose enabled texels lie in one resident
sector of one block position (one pass) whose metadata line is also
resident, with ``sh_rsp_ready`` high, every earlier request still in flight
a one-pass hit, and no fill written to the banks in its bank-read cycle.
Each fill write that wins the banks from it adds one cycle. A request of
``n`` passes that all hit, accepted with no earlier request in flight, takes
``14 + n - 1`` cycles at 8 lanes and ``15 + 2 * (n - 1)`` at 4. The field
offsets take two cycles, because the sum of up to 15 residual widths and the
texel term does not fit one cycle at the slow corner.

A hit waits longer behind earlier requests of several passes. Let each
earlier request have at most ``n`` passes, of which at most ``k`` lie in one
block position: ``k`` is 1 when each pass lies in a block position of its
own, and up to 4 when a block of code 1 to 3 gives several sectors. A
request accepted in cycle 0 then waits behind at most ``2n + 3k + 2``
passes: two requests in the stages of cycles 1 and 2, one block in each of
three block registers (the output register of ``vtex_addr_gen`` and the
input skid register of ``vtex_meta_cache``, which both wait for cycle 3, and
the stage of cycle 4), one pass in the stage of cycle 5 and one in the
pending FIFO's head register, which in a stream of hits issues its pass no
later than the cycle in which the tags write the next one. Its first pass
therefore issues no later than cycle ``2n + 3k + 2`` at 8 lanes and
``4n + 6k + 5`` at 4, where it issues in cycle 6 with no earlier request in
flight. In a stream of such hits, with ``sh_rsp_ready`` high and no fill,
the latency is at most as listed below.

=======================================  ================  ================
Request after hits of ``n`` passes       8 lanes           4 lanes
=======================================  ================  ================
Hit of ``n`` passes                      ``3n + 3k + 9``   ``6n + 6k + 12``
Hit of one pass                          ``2n + 3k + 10``  ``4n + 6k + 14``
=======================================  ================  ================

With ``k`` = 1 these are ``3n + 12`` and ``2n + 13`` cycles at 8 lanes and
``6n + 18`` and ``4n + 20`` at 4. Behind any earlier hits (``n`` = 8,
``k`` = 4), a hit of ``m`` passes takes at most ``37 + m`` cycles at 8 lanes
and ``68 + 2m`` at 4.

The hit throughput is two samples per result over a stream of one-pass hits,
one result per cycle at 8 lanes and one every two cycles at 4. A stream of
hits of ``n`` passes returns one result every ``n`` cycles at 8 lanes and
every ``2n`` at 4. The product of samples per cycle and decoder cycles per
pass is 2 at both widths.

6.3 Metadata cache
------------------

The metadata cache holds 16 lines in two 64x64 1R1W macros (64 rows of 128
bits, four rows for each line). Each line has a state (invalid, pending or
valid), a 34-bit line address in flip-flops and a count of the passes that
refer to it. A pass is compared against all 16 lines in cycle 3:

- A valid line is a hit.
- A pending line is a merged miss: no new read is made.
- Otherwise a line with no reference and not pending is allocated, becomes
  pending and queues a read with ID ``128 + line``. Invalid lines are taken
  first, then the others in round-robin order. With no such line the stage
  stalls.

Once a pass waits for a pending line, it and every later pass go through the
16-entry wait FIFO in order, hits included. A pass leaves the head of the wait
FIFO when its line is valid, and an empty pass when it reaches the head. A line
with references is never replaced. The reference is taken in cycle 3 and
released when the pass's metadata row has been read.

A metadata fill is two beats. Each beat is written to the macros as two rows
in two cycles, so ``l2_fill_ready`` is low in the cycle after a metadata
beat is accepted. The line becomes valid after its fourth row is written.

6.4 Sector tags
---------------

The sector cache has 64 sets of 4 ways. A sector's set is address bits 11:6
and its tag bits 39:12, held in four 64x28 single-port macros, one per way.
The state of each line (invalid, pending or valid) and the sequence number of
the last pass that referred to it are held in flip-flops. Bank row
``4 * set + way`` holds the line.

A pass reads all four tag macros. A valid or pending line with its tag is a
hit. On a miss a victim way is chosen, from state registered in the pass's
first cycle in the stage, so a miss allocates in its second cycle at the
earliest: an invalid way first, else the next
way in the set's round-robin order that is not pending and that no
outstanding pass refers to. The victim becomes pending, its tag is written in
the next cycle, and a read with ID equal to the pass's pending FIFO slot is
queued. The tag write takes the macros for one cycle, so the next tag read
waits one cycle. A bypass register holds the new tag, so that the pass that
follows in the same set sees it. With no victim the stage stalls until a way
is released.

A pass refers to its line from its tag lookup until its sector register
loads. A way is referred to while the sequence number of its last pass lies
between the pending FIFO's read and write sequence numbers.

6.5 Pending FIFO and bank reads
-------------------------------

Every pass takes one of 128 slots of the pending FIFO (two 128x64 1R1W
macros), in order, including an empty pass and a pass that goes through the
bypass register when the FIFO is empty. The slot is released when the pass's
sector register loads. Read IDs 0 to 127 are these slot numbers, so no two
outstanding reads share an ID. The head register can load from the macros'
read data one or more cycles after the read, so both macros must hold their
read data while their read enable is low. A macro that replaces them must do
the same.

The pass at the head issues its bank read when its line is valid, when the
result queue has room for its result, and when no fill takes the banks. A
fill write wins a bank over a read. A read that has lost once wins in the
next cycle, and ``l2_fill_ready`` is low in that cycle.

The head's line state comes with the pass from the sector tags, or from the
lookup of the head's row in the previous cycle when the row is the same.
That lookup counts only when it was made for a pass that makes a cache
access, because such a pass refers to its line, which therefore cannot be
reallocated at that edge. An empty pass refers to no line, and the row that
the tags give it (in set 0, since its address is zero) can be the victim of
the pass written in the same cycle. An empty pass issues without a line
check, once the result queue has room for its result.

6.6 L2 port
-----------

A metadata read enters the port's queue before a waiting sector read. A fill
is two beats with its read's ID, low half first. The L2 sends no beat of
another ID between them, may leave idle cycles between them, returns one
fill for each read in any order, and sends no fill for an ID with no read
outstanding. A fill beat is taken into the fill input register and written
in the next cycle: beat 0 of a sector to banks 0 and 1, beat 1 to banks 2
and 3, at the row that the sector tags recorded for its ID. The line becomes
valid after beat 1 is written. The block counts outstanding reads, from the
read transfer to the second beat of its fill.

6.7 Result queue
----------------

Results enter a 10-entry queue whose head drives the result port. The pending
FIFO issues a pass that completes a request only while the queue and the
passes in flight leave room for its result, so the pipeline after the bank
read never stalls. With ``sh_rsp_ready`` low, requests keep being accepted
until the queues behind the request port are full.

7. Clocks and resets
====================

7.1 Clocks
----------

``ctrl_clk`` is ``clk`` divided by two in the chip's clock generator. Its
rising edges coincide with every second rising edge of ``clk`` at the block's
pins, within a skew of 10 ps at every corner and in both modes, and the two
are timed as synchronous. This skew is added to the setup and hold
uncertainty of every path between the two clocks. In mode ``shift`` both pins carry 100 MHz scan
clocks in phase.

7.2 Resets
----------

Both resets are synchronous and active low. Each is registered once at its
pin, and the logic and every port handshake follow the registered reset. A
port is closed from the first cycle in which the logic behind it is held in
reset to the first cycle in which it runs, so an access in the first cycle
after a reset ends is taken normally.

The minimum lengths and effects are listed below.

==================  ============================  ===========================================
Reset               Minimum length                Effect
==================  ============================  ===========================================
``rst_n``           2 ``clk`` cycles              Core cleared except the outstanding-read count and beat phase
``ctrl_rst_n``      2 ``ctrl_clk`` cycles         Register file cleared, descriptors disabled
Both together       2 ``ctrl_clk`` cycles         Power-on reset, L2 port idle
==================  ============================  ===========================================

While ``rst_n`` is low, ``sh_req_ready``, ``sh_rsp_valid``, ``l2_rd_valid``
and ``l2_fill_ready`` are low, and the caches, queues and miss state are
cleared. The count of outstanding L2 reads and the fill beat phase are kept.
The L2 keeps running and returns the fills of every read that it took before
the reset. A read presented but not taken is withdrawn. After ``rst_n``
rises, new reads wait and fills are taken and dropped until that count
reaches zero, so that a fill of a read made before the reset never lands in a
new line. A pending invalidate is carried out after the reset.

While ``ctrl_rst_n`` is low the AXI4-Lite channels are idle (no ready or
valid is high), the registers return to zero, and ``sh_req_ready`` is low.
Requests accepted before it complete with their captured descriptors. An AXI4-Lite
transfer taken but not answered gets no response, so the master is reset
with ``ctrl_rst_n``.

Any cycle in which both registered resets are low is a power-on reset. It
clears everything, the outstanding-read count and beat phase included, so the
two resets may overlap only with the L2 port idle.

7.3 Clock trees
---------------

Each clock pin drives a BUFx16f port buffer and a tree built by the tree
builder of the flow. Below its root the tree has two parts of equal insertion,
one that reaches the clock gates and one that reaches the registers without a
gate. The builder itself balances the two, and the gates among themselves, by
delay buffers on the earlier branches. The SRAM macros' clock pins are hung on
the tree after it is built, each by a buffer of its own from a leaf-level net
near the macro. ``ctrl_clk`` reaches a tenth of the registers, and buffers at
its root bring its mean register arrival at SS to that of ``clk``.

The registers of one clock gate are spread by synthesis over up to 132 by 93
um, with the gate up to 113 um from their centre. The gate is therefore copied
once for every group of at most 40 of its registers within 40 um, and each
copy is placed at the centre of its group. The enables are buffered
afterwards. A leaf drives at most 20 registers within 40 um. With 20 clock
pins of 0.46 fF at the far end of a 40 um M5 branch (19.3 ohm/um, 0.17 fF/um),
the wire delay within a leaf stays under 10 ps. The gates are grouped by eight
within 40 um, which is the same span.

The sinks span about 153 by 196 um of the core. Three levels of an H-tree
divide this into eight regions of at most 15 leaf groups each, for both parts
of ``clk``. A register behind a gate is reached through five buffers, the gate
and one or two buffers behind it, and a free register through four or five
buffers, with the delay buffers on either part in addition. Clock nets route
on M4 to M7 and are estimated on M5 until routing. Each picosecond of
insertion that a launching and a capturing register do not share costs 0.1 ps
of the period through the 5% early and late derates, so the insertion is kept
as short as the H-tree allows. The structure is listed below.

===============================  ============================================
Item                             Value
===============================  ============================================
Registers                        13,101 on ``clk``, 1,593 on ``ctrl_clk``
Clock gates                      505 from synthesis, 840 after copying
Registers of one gate copy       At most 40 within 40 um
Leaf                             At most 20 registers within 40 um
Gate group                       At most 8 gates within 40 um
H-tree levels                    3
Buffers                          BUFx4 to BUFx12 (LVT), root BUFx12
Delay buffers                    62 on ``clk``, 5 on ``ctrl_clk``
``ctrl_clk`` root delay          7 BUFx4
Clock wiring                     M4 to M7
===============================  ============================================

The repair after routing changes the tree in two places. A register that
the builder hung directly on a trunk net gets a BUFx4 beside it, because
the trunk's longest wire would otherwise set its clock-pin slew. A port
register that arrives more than 35 ps before the mean, 10 ps inside the
band, gets BUFx2 cells in front of its clock pin, one a round and at most
four, until it arrives inside that limit. In runs R7c and R8 these were one
register and 72 port registers with one buffer each, in run R9c one
register and 80 port registers with 158 buffers, and in run R11 one
register and 79 port registers with 159 buffers.

The insertion and skew of the tree are listed below. The figures are from
trial T7 of the tree on the placement of run R4, after the timing repair that
follows the tree, with parasitics estimated from placement. They are not from
a sign-off run. Port registers are held to 5% of the period from the mean
arrival, and clock pins to 60 ps of slew at TT.

==========================================  ============  ============
Figure                                      ``clk``       ``ctrl_clk``
==========================================  ============  ============
Mean register arrival, SS                   430 ps        430 ps
Mean register arrival, TT                   325 ps        311 ps
Mean register arrival, FF                   265 ps        242 ps
Spread of register arrivals, SS             94 ps         32 ps
Spread of register arrivals, FF             53 ps         16 ps
Gated mean after free mean, SS              11 ps         -7 ps
Port register furthest from the mean, SS    32 ps         22 ps
Clock-pin slew at TT, worst                 36 ps         27 ps
==========================================  ============  ============

8. Floorplan and power
======================

8.1 Outline and regions
-----------------------

The die is a rectangle of aspect 1.3:1, taller than wide, sized from the
first synthesis so that standard cells and macros fill 53% of the core at
floorplan. The regions run from west to east: a west strip with the request
and result registers, address generation, the metadata cache with its two
macros, the sector tags with the four tag macros and the pending FIFO macros
at its south end; the left bank column (bank 0 above bank 1); a central
channel with the sector register at the bank pins, the decoder lanes and the
filter at the south end; the right bank column (bank 2 above bank 3); and an
east strip with the L2 read arbiter, the fill input register and the miss
table. A south strip below the bank columns holds the register file by the
AXI4-Lite pins and the reset input registers. The sizes of the regions and the
macro positions are derived in section 8.3 from the first synthesis.

The upper banks are placed MY (left) and R0 (right), the lower banks R180
(left) and MX (right), so that the read-data pins of all four banks meet at
mid-height of the central channel. Shader core pins are on the west edge, L2
pins on the east edge, and the AXI4-Lite, clock, reset and scan pins on the
south edge.

8.2 Routing and power grid
--------------------------

Signals route on M2 to M7. Every third M7 track is blocked over the whole die
for the chip's wiring over the block. Power is on M8 and M9 with the standard
cell rails, and stacks reach down to the rails and to the macros' M4 power
pins.

M9 straps 1.8 um wide repeat every 6.336 um on each net, each VDD strap
3.136 um east of a VSS strap and every strap centred on a free M7 track. The
first VSS strap lies at the west edge of the core, so that no rail ends far
from a stack. M8 straps 0.36 um wide repeat every 10.8 um on each net over
rows that are left out, two under each strap. The strip of about 40 um west
of the first bump columns is fed sideways over M8 and the rails, and its drop
sets the density of both strap layers. A stack to a macro's power pin has up
to seven cut columns, three M7 tracks apart and each on a free track.

The grid is fed at the chip's bumps on M9. Each rail has a bump every 50 um
in both directions. The first VDD bump is centred at (45.6, 25.0) um from the
die's lower left corner and the first VSS bump at (51.9, 50.0) um, so that
both west columns lie over the narrow macros. Each pad covers two or three
straps of its own net. Every bump whose pad lies wholly on the die is
used. A bump is a 16 um square pad over the M9 straps, and the IR-drop
analysis feeds each rail at points on every strap of its net under each pad.
The static IR drop limit of 3% per rail applies from the bumps to the cells,
and the chip's own drop up to the bumps comes on top of it.

8.3 Derived sizes
-----------------

The sizes below follow from the first synthesis and the frozen netlist by
the rules of the floorplan stage. The first synthesis (record S01) set the
decoder at 4 lanes, at 80,451 cells. The outline was then fixed at the RTL
freeze from the frozen netlist, for 53% utilization and an aspect of 1.3:1
with the core 1.08 um inside the die, and every later floorplan run keeps
it. The floorplan stage shares the core width that the two bank columns
leave among the west strip, the central channel and the east strip in the
proportions of the first estimate. It then widens the east strip to a row
segment long enough for its own taps (14.0 um) beside the right bank
column's halo (1.08 um) and one site (0.054 um), and takes the difference
from the other two in proportion to their estimates. The sizes are listed
below beside the first estimate, which was made for a core about 146 um
wide.

==================================  ==================  ==========================
Item                                First estimate      Frozen design
==================================  ==================  ==========================
Decoder lanes                       8                   4
Standard cells                      About 50,000        76,842
Standard-cell area at floorplan     n/a                 10,892.5 um2
Macro area                          n/a                 6,999.0 um2
Core                                About 146 x 190 um  160.920 x 209.790 um
Core area                           n/a                 33,759.4 um2
Die                                 n/a                 163.080 x 211.950 um
Die area                            n/a                 34,564.8 um2
Utilization at floorplan            53%                 53.00%
Aspect, height over width           1.3                 1.2997
West strip                          50 um               56.17 um
Bank column, each                   16.72 um            16.72 um
Central channel                     50 um               56.17 um
East strip                          12 um               15.13 um
South strip, height                 22 um               About 41.7 um
==================================  ==================  ==========================

The cell count is the frozen netlist's, and its cell area is the one that
the floorplan's target check measures (run R12). The macro area is the sum
of the 12 macros' outlines in their LEF views: four banks of 16.72 x 84.0
um, four tag macros of 14.63 x 6.0 um, two metadata macros of 8.36 x 28.0 um
and two FIFO macros of 8.36 x 33.6 um. The bank columns are the banks'
width, and they start 57.25 um and 130.15 um from the die's west edge. The
south strip is what the two stacked banks and their two gaps of 0.048 um
leave of the core height. Snapping each macro's pins to the routing tracks
moves it by up to one track pitch, so the exact macro corners and the exact
height of the south strip are those in the floorplan stage's log and
outline report.

8.4 Kit update
--------------

After sign-off the kit bans a set of cells for yield and corrects its wire
model. The ban covers every xp33 drive and every AOI and OAI cell with three
input groups, at every drive, in all three Vt libraries (L, R and SL). The
cells banned in each Vt library are listed below, 37 in each and 111 in all.

==========================  ====================================================
Group                       Cells
==========================  ====================================================
AOI, three groups           AOI211x1, AOI211xp5, AOI221x1, AOI221xp5, AOI222xp33,
                            AOI311xp33, AOI321xp33, AOI322xp5, AOI331xp33,
                            AOI332xp33, AOI333xp33
OAI, three groups           OAI211xp5, OAI221xp5, OAI222xp33, OAI311xp33,
                            OAI321xp33, OAI322xp33, OAI331xp33, OAI332xp33,
                            OAI333xp33
Other xp33 drives           A2O1A1Ixp33, AOI21xp33, AOI22xp33, AOI31xp33,
                            AOI32xp33, AOI33xp33, O2A1O1Ixp33, OAI21xp33,
                            OAI22xp33, OAI31xp33, OAI32xp33, OAI33xp33,
                            INVxp33, NAND2xp33, NAND3xp33, NOR2xp33, NOR3xp33
==========================  ====================================================

The compound cells A2O1A1I, O2A1O1I and A2O1A1O1I are not three-group cells.
The ban names AOI and OAI cells by their groups, one digit a group, and each
level of a compound cell joins only two branches (a pair of inputs with one
more input, then one more input), so no level has three groups. A2O1A1I
leaves with its only drive, xp33, while O2A1O1Ixp5 and A2O1A1O1Ixp25 stay
allowed. The functions A2O1A1I, AOI32, AOI33, OAI32 and OAI33 exist only at
xp33 and so lose every cell, like the 18 three-group functions.

The corrected model raises the capacitance per unit length of M1 to M4 by
12%, with resistance unchanged, in the flow's layer parasitics and in the
extraction rules of every sign-off corner alike. The layer values of the flow
are listed below in fF/um (the kit gives M1 a negligible placeholder).

=====  ============  ============
Layer  Before        After
=====  ============  ============
M1     1.000e-10     1.120e-10
M2     0.1845        0.2067
M3     0.1540        0.1724
M4     0.1894        0.2122
=====  ============  ============

The update is taken by an ECO on the frozen final database, and the frozen
flow and its database stay as they are. The outline, the pins and their order
and the macros do not move, and cells that the ECO does not change keep their
places. Each banned instance is replaced by two or three allowed cells of its
own function and Vt, and its output stage keeps the instance's name and
origin. The ECO netlist must hold no banned cell, and the ECO is signed off
under the frozen design's limits on the new wire model.

The frozen RTL and database lack the pending FIFO's space rule at 4 lanes
and its line-check rule for empty passes (sections 6.1 and 6.5). The ECO
adds both, as a patch to a copy of the RTL and as gates on the database.

9. Derivative B
===============

9.1 Design
----------

Derivative B (``velella_tex_b``) is the same texture unit built again from
its RTL in a smaller outline. Its ports, registers, transfer rules and
function are those that sections 1 to 7 and the interface document give.
The top module stays ``velella_tex`` with ``DECODE_LANES`` at 4, so a
one-pass hit takes 15 cycles, a request of ``n`` passes that all hit takes
``15 + 2 * (n - 1)`` cycles with no earlier request in flight, and a
stream of one-pass hits returns one result every two cycles. The testbench
runs on B with its two stream checks switched on (``+stream``).

B is built on the updated kit of section 8.4 from synthesis on. Its
netlist never holds a banned cell, its parasitics carry the raised M1 to
M4 capacitance, and it has no ECO level. The 12 macros, the clocks and
modes, the port budgets, the layers with the M7 reservation, the IR-drop
limit and the SLVT limit are those of release 1.1.

Three units are built differently: the filter, the metadata cache's wait
FIFO and the decoder's shift windows. Their modules keep release 1.1's
names and stand with B's package under ``rtl/b/``, and only B's design
file names them. B's pending FIFO, also under ``rtl/b/``, is the frozen
one with the ECO's patch applied.

9.2 Filter
----------

At 4 lanes a pass delivers the four texels of one pixel in each decoder
cycle, first pixel 0 and then pixel 1. B's filter therefore computes one
pixel per cycle, where release 1.1's computes both pixels in one cycle
once all eight texels are in. At 8 lanes it computes both pixels together.

The pixel is selected in the decoder's base-add cycle, into the pixel
register that the filter reads, so the filter's first stage starts from
flip-flops as in release 1.1 (design review, case R24). The first half of
a request's last pass loads pixel 0 and its second half loads pixel 1. A
texel that the last pass does not decode comes from an earlier pass of
the same request. Texels 0 to 3 stay in the pixel register, which only
first halves load before the last pass, and texels 4 to 7 wait in a held
register that only earlier passes load. Pixel 0 enters the filter one
cycle ahead of pixel 1, and its color waits in a 32-bit register until
pixel 1's color is complete, so the result is valid in the same cycle as
in release 1.1.

9.3 Wait FIFO
-------------

Every field of a waiting pass is read after it leaves the wait FIFO, so B
keeps every field (design review, case R23). Release 1.1 carries each
texel's subblock and texel index, 6 bits for each of the eight texels.
These bits come from the texel's mapped coordinates within its block
(sections 3.2 and 4.2), and the four texels of a pixel share two ``x``
and two ``y`` coordinates. B carries bits 2:0 of these corners instead,
24 bits in place of 48, and rebuilds every texel's subblock and index as
the pass leaves the FIFO. The corner fields are listed below for pixel
``p`` and corner ``j`` (0 or 1).

====================  =====  =================  ================================
Field                 Bits   Read from texel    Holds
====================  =====  =================  ================================
``corner_x[2p + j]``  3      ``4p + j``         Bits 2:0 of ``xj`` of pixel ``p``
``corner_y[2p + j]``  3      ``4p + 2j``        Bits 2:0 of ``yj`` of pixel ``p``
====================  =====  =================  ================================

Texel ``4p + k`` then takes ``x = corner_x[2p + k[0]]`` and
``y = corner_y[2p + k[1]]``, with subblock ``{y[2], x[2]}`` and texel
index ``{y[1:0], x[1:0]}``. An entry holds 120 bits in place of 144, and
the 16 entries hold 1,920 flip-flops in place of 2,304.

9.4 Shift windows
-----------------

As in release 1.1, each of the decoder's 16 shifters picks a 7-bit window
within each bank's 128 bits and selects the bank last. Within a bank B
steps by 16 bits with a one-hot select, by 8 and by 4 bits with one
stored bit each, and by 1 bit with the two lowest bits together. Every
stored bit is held in two flip-flops, one for each value, so that every
select is an AND-OR of flip-flop outputs. The bank select is decoded
one-hot before the shift cycle and moves one bank up on a carry.

The shifters take the bank of each field from ``header_eighths``, the
eighths count of cycle 9 in B's decoder (``rtl/b/vtex_decoder.sv``). Each
header has its own count. For a compressed sector the count is bits 6:3 of
the residual start in 16-bit steps (0, 2, 5 or 11, by the metadata code and
the sector index) plus the widths of every header before that one. For a raw
sector it is the texel's bank. The count therefore depends on the 3-bit
widths of headers 0 to 14, the code and the sector index, and on no
descriptor or register field. It reaches 14 only at header 15 of a code 0
sector whose widths before it sum to at least 101. Such a sector breaks the
encoder's rule, but the decoder must still decode it. At a count of 15 with
a carry, release 1.1's four-bit bank sum wraps to bank 0, while B selects no
bank.

``make check-shift-bound`` proves two properties of this bound with
SymbiYosys on the RTL that the design files name. The first binds into B's
decoder an assertion that no count exceeds 14, with the decoder's clock
gates modelled from the kit's Liberty, and proves it by PDR for any input
sequence from the first reset edge on. The second cuts release 1.1's
decoder and B's at the count, at the fine offset and at the cycle 10
registers that both have, and proves that their shifters give the same 16
fields at every count up to 14. ``make check-shift-bound-selftest`` runs
the two proofs with limits of 13 and 15, and each must fail with its
counterexample. The first gives header 15 at 14 eighths, and the second a
field that reads a header at a count of 15 with a carry.

9.5 Derived sizes
-----------------

B's synthesis (record S02, run B02, whose netlist run B04 rebuilt byte
for byte) is compared below with release 1.1's netlist of run R11, by
unit. The counts include the synthesis buffers.

=====================  ==============  ==============
Unit                   Release 1.1     B
=====================  ==============  ==============
``vtex_decoder``       20,466          19,870
``vtex_sector_tags``   13,077          13,200
``vtex_meta_cache``    11,650          10,808
``vtex_filter``        15,097          7,571
``vtex_addr_gen``      6,339           6,384
``vtex_regfile``       5,680           5,677
``vtex_result_queue``  2,079           2,081
``vtex_l2_port``       1,332           1,332
``vtex_pending_fifo``  1,006           1,006
Other                  130             130
Total                  76,842          68,049
=====================  ==============  ==============

B's floorplan removes the 6,736 synthesis buffers before it sizes the
outline, since placement buffers the netlist again on real wire loads.
The sizes that follow from the three changes and from the netlist are
listed below.

==========================================  ==============  ==============
Item                                        Release 1.1     B
==========================================  ==============  ==============
Pixels per filter cycle at 4 lanes          2               1
Decoder to filter word                      356 bits        183 bits
Pixel 0 color held for pixel 1              none            32 flip-flops
Wait FIFO entry                             144 bits        120 bits
Wait FIFO, 16 entries                       2,304 flops     1,920 flops
Cells of one shifter                        about 800       about 760
Cells at floorplan                          76,842          61,313
Cell area at floorplan                      10,892.5 um2    9,330.7 um2
Macro area                                  6,999.0 um2     6,999.0 um2
Flip-flops                                  14,694          14,119
==========================================  ==============  ==============

9.6 Outline and regions
-----------------------

B's outline is sized from its netlist at floorplan for 53% utilization at
an aspect of 1.3:1, on the site and row grid, with the core 1.08 um inside
the die. It is fixed at B's RTL freeze and listed below.

==========================  ================================================
Item                        Value
==========================  ================================================
Die                         155.844 um x 202.500 um, 31,558.4 um2
Core                        153.684 um x 200.340 um, 30,789.1 um2
Utilization at floorplan    53.04%
Aspect, height over width   1.2994
==========================  ================================================

The regions are those of section 8.1, scaled to B's core. The west strip
and the central channel share what the two bank columns leave of the core
width, in the proportions of the first estimate. The east strip is held
at its minimum, a row segment long enough for its own taps beside the
right bank column's halo, as in release 1.1. The regions are listed below from west to east.

==========================  ==============
Region                      Width (um)
==========================  ==============
West strip                  52.55
Left bank column            16.72
Central channel             52.55
Right bank column           16.72
East strip                  15.13
South strip                 32.30 tall
==========================  ==============

The banks stand flush with the north core edge in the orientations of
section 8.1, and the west column holds the metadata macros at the north
edge, the tag macros below them and the pending FIFO macros at the south
edge, all R0 with their pins to the west. The lower left corners of the
macros in run B04 are listed below.

====================  ===========  ===============================
Macro                 Orientation  Lower left (um)
====================  ===========  ===============================
Bank 0                MY           53.635, 117.408
Bank 1                R180         53.635, 33.384
Bank 2                R0           122.910, 117.408
Bank 3                MX           122.910, 33.384
Metadata 0 and 1      R0           43.756, 173.376 and 144.336
Tags, ways 0 to 3     R0           37.486, 137.280 down to 116.112
Pending FIFO 0 and 1  R0           43.756, 1.152 and 35.856
====================  ===========  ===============================

The pins keep the names, edges and layers of release 1.1 (section 8.1).
Their positions along each edge come from B's own placement, so they
differ from release 1.1's.

9.7 Power grid and bumps
------------------------

B's grid is that of section 8.2 on B's die, with VSS bumps of its own.
The chip's bumps that feed it are listed below, counted from the die's
lower left corner. Every bump whose pad lies wholly on the die is used.

======  =====  ==========  ==========  ===================  =======
Net     Layer  Pitch (um)  Pad (um)    First bump (um)      Bumps
======  =====  ==========  ==========  ===================  =======
VDD     M9     50 x 50     16 x 16     45.6, 25.0           3 x 4
VSS     M9     50 x 50     16 x 16     45.564, 44.0         3 x 4
======  =====  ==========  ==========  ===================  =======

The VDD bumps lie where release 1.1's lie. The VSS bumps lie one M9 strap
pitch (6.336 um) west and 6 um south of release 1.1's, because at release
1.1's position only 2 x 3 VSS pads lie wholly on B's die. The chip's bump
map must therefore carry B's own VSS pattern under each copy of B.
