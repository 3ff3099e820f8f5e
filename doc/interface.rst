.. ============================================================================
.. interface.rst    Velella-TEX ports, registers and ordering rules
.. ============================================================================

=====================================
Velella-TEX texture unit: interface
=====================================

1. Design
=========

Velella-TEX is seen by its neighbours through four valid/ready channels on
``clk`` and an AXI4-Lite slave on ``ctrl_clk``. The shader core sends sample
requests and takes results on the west edge. The L2 takes sector and metadata
reads and returns fills on the east edge. Software writes eight surface
descriptors and controls the caches through the register file, whose
AXI4-Lite port is on the south edge. The texel values that a result carries
follow from the memory contents by the specification, sections 3 and 4.

1.1 Cycles
----------

Cycle ``i`` of ``clk`` begins at rising edge ``i``, and a transfer in cycle
``i`` takes effect at edge ``i + 1``. The rising edges of ``ctrl_clk``
coincide with the even edges of ``clk``, so cycle ``j`` of ``ctrl_clk`` covers
cycles ``2j`` and ``2j + 1`` of ``clk``. Cycles in this document are ``clk``
cycles unless they are named as ``ctrl_clk`` cycles.

2. Handshakes and port timing
=============================

2.1 Valid/ready rules
---------------------

The shader and L2 interfaces are valid/ready channels. The rules below apply
to each of them.

- A transfer happens in a cycle in which valid and ready are both high.
- A valid, once raised, stays high with its data unchanged until the transfer.
  The block breaks this rule only when a reset closes a port, and
  ``sh_rsp_valid`` or ``l2_rd_valid`` then falls without a transfer
  (section 7).
- Ready can be low in any cycle unless this document states otherwise.
- The block's ready outputs do not depend on the valid inputs, and no output
  of these two interfaces depends combinationally on an input. Each port path
  begins or ends at a register.

2.2 Port timing
---------------

Port delays are measured from the mean arrival of the port's clock at the
block's registers. An input delay is the latest arrival of the input at the
pin, and an output delay is the time that the receiver needs after the pin
before the next edge. The minimum delay is 0 ps on every port. The budgets in
mode ``func`` are listed below.

==========================================  ==========  ================  =================
Ports                                       Clock       Input delay max   Output delay max
==========================================  ==========  ================  =================
``sh_*``                                    clk         409 ps (45%)      409 ps (45%)
``l2_*``                                    clk         500 ps (55%)      500 ps (55%)
``axi_*``                                   ctrl_clk    727 ps (40%)      727 ps (40%)
``rst_n``                                   clk         409 ps (45%)
``ctrl_rst_n``                              ctrl_clk    727 ps (40%)
``scan_in[6:0]``, ``scan_out[6:0]``         clk         409 ps (45%)      409 ps (45%)
``scan_in[7]``, ``scan_out[7]``             ctrl_clk    727 ps (40%)      727 ps (40%)
==========================================  ==========  ================  =================

In mode ``shift`` every port has 4 ns (40% of the 10 ns shift period) for
input and output delay, against the scan clock on its own pin.

2.3 Clock, reset and scan ports
-------------------------------

The ports outside the three interfaces are listed below.

===============  =====  =====  ===================================================
Port             Dir    Width  Function
===============  =====  =====  ===================================================
``clk``          in     1      Core clock, 909 ps, or the core scan clock at 10 ns
``ctrl_clk``     in     1      Control clock, 1818 ps, or the control scan clock
``rst_n``        in     1      Core reset, synchronous to ``clk``, active low
``ctrl_rst_n``   in     1      Control reset, synchronous to ``ctrl_clk``, active low
``scan_en``      in     1      1 while the chains shift, 0 in functional mode
``scan_in``      in     8      Chain inputs, chain 7 on ``ctrl_clk``
``scan_out``     out    8      Chain outputs, chain 7 on ``ctrl_clk``
===============  =====  =====  ===================================================

The chains are stitched after placement, so ``scan_out`` is 0 in the RTL and
carries the last flip-flop of each chain in the netlist.

3. Shader interface
===================

3.1 Ports
---------

The shader ports are clocked by ``clk`` and placed on the west edge. They are
listed below.

==================  =====  =====  ====================================
Port                Dir    Width  Function
==================  =====  =====  ====================================
``sh_req_valid``    in     1      Request valid
``sh_req_ready``    out    1      Request ready
``sh_req_data``     in     112    Request word
``sh_rsp_valid``    out    1      Result valid
``sh_rsp_ready``    in     1      Result ready
``sh_rsp_data``     out    72     Result word
==================  =====  =====  ====================================

3.2 Request word
----------------

A request carries two pixels. Coordinates are signed fixed-point texel
coordinates with 16 integer and 8 fraction bits. The fields are listed below.

==========  =============  =======================================================
Bits        Field          Meaning
==========  =============  =======================================================
23:0        ``u0``         Pixel 0 horizontal coordinate
47:24       ``v0``         Pixel 0 vertical coordinate
71:48       ``u1``         Pixel 1 horizontal coordinate
95:72       ``v1``         Pixel 1 vertical coordinate
98:96       ``desc``       Surface descriptor index
106:99      ``tag``        Returned unchanged with the result
108:107     ``enable``     Pixel enables, bit 107 for pixel 0, bit 108 for pixel 1
109         ``wrap_u``     Horizontal mode of both pixels, 0 clamp to edge, 1 wrap
110         ``wrap_v``     Vertical mode of both pixels, 0 clamp to edge, 1 wrap
111         ``point``      1 point sampling, 0 bilinear, for both pixels
==========  =============  =======================================================

The coordinates of a disabled pixel are ignored. The tag need not be unique.

3.3 Result word
---------------

The result fields are listed below.

==========  ==========  ======================================================
Bits        Field       Meaning
==========  ==========  ======================================================
31:0        pixel 0     RGBA8, R in bits 7:0, G in 15:8, B in 23:16, A in 31:24
63:32       pixel 1     RGBA8, R in bits 39:32, A in bits 63:56
71:64       ``tag``     The request's tag
==========  ==========  ======================================================

A disabled pixel returns zero. Both pixels return zero when the descriptor
captured with the request is disabled.

3.4 Requests and results
------------------------

Each accepted request returns one result, in request order, whatever its
pixel enables and descriptor. A reset of ``rst_n`` is the only exception: it
discards every request whose result has not been transferred (section 7). At
most one result is returned per cycle.

``sh_req_ready`` is low in the following cycles:

- every cycle in which either registered reset is low (section 7.1)
- from a cycle after a write of 1 to ``CONTROL.invalidate`` until the
  invalidate has finished (section 5.6)
- at 4 decoder lanes, the cycle after each accepted request

It can also be low while the pipeline behind the port is stalled, for example
while a request is split into blocks, while a miss waits for a free line, or
while the queues are full. With ``sh_rsp_ready`` low, requests are still
accepted until the queues behind the request port are full. As long as
``sh_rsp_ready`` rises again and the L2 returns every fill, each accepted
request returns its result.

4. L2 interface
===============

4.1 Ports
---------

The L2 ports are clocked by ``clk`` and placed on the east edge. They are
listed below.

===================  =====  =====  ==============================================
Port                 Dir    Width  Function
===================  =====  =====  ==============================================
``l2_rd_valid``      out    1      Read valid
``l2_rd_ready``      in     1      Read ready
``l2_rd_addr``       out    40     Byte address of a sector or line, bits 5:0 zero
``l2_rd_id``         out    8      Read ID
``l2_fill_valid``    in     1      Fill beat valid
``l2_fill_ready``    out    1      Fill beat ready
``l2_fill_data``     in     256    Fill beat, half of a sector or line
``l2_fill_id``       in     8      Fill ID, equal to the ID of its read
===================  =====  =====  ==============================================

4.2 Reads
---------

Each read fetches one 64-byte sector of surface data or one 64-byte metadata
line. The kind of read follows from its ID, as listed below.

==========  ==================  ============================================
ID          Read                ID assignment
==========  ==================  ============================================
0 to 127    Sector              Pending FIFO slot of the pass that missed
128 to 143  Metadata line       128 plus the metadata line that was allocated
144 to 255  Not used
==========  ==================  ============================================

A read is outstanding from its transfer until the transfer of the second beat
of its fill. At most 128 sector reads and 16 metadata reads are outstanding.
The block keeps the following rules on the read channel:

- No two outstanding reads share an ID. An ID is issued again only after the
  second beat of its previous fill has been transferred.
- No two outstanding sector reads carry one address, and neither do two
  outstanding metadata reads. A further miss to an outstanding line merges
  with it (section 9.2).
- Reads wait for the port in a queue of two, which they leave in order, and
  the next metadata read waits ahead of that queue in a register of one.
  That register takes the waiting metadata read with the lowest ID, and its
  read enters the queue before any waiting sector read. Sector reads enter
  the queue in the order of their misses.
- While ``rst_n`` is held and afterwards, until the fills of all reads made
  before it have been transferred, ``l2_rd_valid`` is low (section 7).

The L2 can hold ``l2_rd_ready`` low in any cycle. It must return each fill
without waiting for a later read to be accepted, because the block can stop
making reads until earlier fills arrive.

4.3 Fills
---------

A fill is two beats with the ID of its read, the low half first. Beat ``b``
carries bytes ``32b`` to ``32b + 31`` of the sector or line, with byte
``32b + i`` in ``l2_fill_data[8i+7:8i]``. Bit ``k`` of a sector or a metadata
line is bit ``k mod 8`` of byte ``k / 8``, so beat 0 of a metadata line holds
the codes of its blocks 0 to 127. The L2 must keep the following rules:

- It returns one fill for each read, and no fill for an ID that has no read
  outstanding.
- It sends no beat of another fill between the two beats of one fill. Idle
  cycles between the two beats are allowed.
- It can return fills in any order relative to the reads and to each other.

``l2_fill_ready`` is low in the following cycles and high in every other
cycle:

- every cycle in which the registered ``rst_n`` is low
- the cycle after a metadata beat is transferred (the metadata fill gap)
- a read-priority cycle, described below

Outside reset it is not low in two consecutive cycles, so fills offered
without a break are taken at one beat every second cycle or faster.

A metadata beat is written to the metadata macros as two rows of 128 bits in
two cycles, which causes the metadata fill gap. A metadata fill therefore
takes at least three cycles, and its line becomes valid after the fourth row
is written.

A sector beat is written to two data banks in the cycle after its transfer,
beat 0 to banks 0 and 1 and beat 1 to banks 2 and 3. The line becomes valid
after beat 1 is written. A bank read by the pass at the head of the pending
FIFO needs all four banks, and a fill write wins over it. A read that has lost
to a fill write in one cycle wins in the next. In that cycle, the
read-priority cycle, no fill beat is written and ``l2_fill_ready`` is low,
whether or not a beat is waiting. While sector beats arrive every cycle
against a stream of waiting hits, beats and bank reads therefore alternate.

5. Control interface
====================

5.1 Ports
---------

The AXI4-Lite ports are clocked by ``ctrl_clk`` and placed on the south edge.
They are listed below.

=================  =====  =====  ==================================
Port               Dir    Width  Function
=================  =====  =====  ==================================
``axi_awvalid``    in     1      Write address valid
``axi_awready``    out    1      Write address ready
``axi_awaddr``     in     8      Write byte address
``axi_wvalid``     in     1      Write data valid
``axi_wready``     out    1      Write data ready
``axi_wdata``      in     32     Write data
``axi_wstrb``      in     4      Write byte strobes
``axi_bvalid``     out    1      Write response valid
``axi_bready``     in     1      Write response ready
``axi_bresp``      out    2      Write response, always OKAY
``axi_arvalid``    in     1      Read address valid
``axi_arready``    out    1      Read address ready
``axi_araddr``     in     8      Read byte address
``axi_rvalid``     out    1      Read data valid
``axi_rready``     in     1      Read data ready
``axi_rdata``      out    32     Read data
``axi_rresp``      out    2      Read response, always OKAY
=================  =====  =====  ==================================

5.2 Protocol
------------

The slave follows AXI4-Lite with the following rules:

- Accesses are 32-bit words. Address bits 1:0 are ignored.
- The address and data of a write are taken in one cycle, once both
  ``axi_awvalid`` and ``axi_wvalid`` are high. The master can raise them in
  either order.
- One write and one read can be outstanding. A new write is taken only after
  the previous write response has been transferred, and likewise for reads.
- Byte strobes apply to writes. Every response is OKAY.
- Unmapped addresses read as zero and ignore writes.
- The read and write channels are independent. A read and a write that meet
  on one register are not ordered (section 9.13).

5.3 Register map
----------------

The register map is listed below. ``n`` is the descriptor index, 0 to 7. The
access types are RW (read and write), RW1S (read, write 1 to set, cleared by
the core) and RW1C (read, write 1 to clear).

=============  ================  ======  ==========  ======================================
Address        Name              Access  Reset       Contents
=============  ================  ======  ==========  ======================================
0x00 + 16n     ``DESC_DATA``     RW      0x00000000  Descriptor ``n``, data base (shadow)
0x04 + 16n     ``DESC_META``     RW      0x00000000  Descriptor ``n``, metadata base (shadow)
0x08 + 16n     ``DESC_SIZE``     RW      0x00000000  Descriptor ``n``, size (shadow)
0x0C + 16n     ``DESC_CTRL``     RW      0x00000000  Descriptor ``n``, pitch, enable, commit
0x80           ``CONTROL``       RW1S    0x00000000  Invalidate
0x84           ``STATUS``        RW1C    0x00000000  Invalidate done, disabled read
0x88 to 0xFC   unmapped                  0x00000000  Reads zero, ignores writes
=============  ================  ======  ==========  ======================================

The fields are listed below. Unlisted bits read as zero and ignore writes.

==============  =====  ===================  ======  =====  ==============================================
Register        Bits   Field                Access  Reset  Meaning
==============  =====  ===================  ======  =====  ==============================================
``DESC_DATA``   31:0   ``data_base``        RW      0      Sector data address bits 39:8
``DESC_META``   31:0   ``meta_base``        RW      0      Metadata address bits 39:8
``DESC_SIZE``   13:0   ``width_m1``         RW      0      Width in texels minus 1
``DESC_SIZE``   29:16  ``height_m1``        RW      0      Height in texels minus 1
``DESC_CTRL``   3:0    ``pitch_shift``      RW      0      Row pitch of ``2^pitch_shift`` blocks
``DESC_CTRL``   31     ``enable``           RW      0      1 enables the descriptor
``CONTROL``     0      ``invalidate``       RW1S    0      Clears every metadata and sector line
``STATUS``      0      ``invalidate_done``  RW1C    0      An invalidate has finished
``STATUS``      1      ``disabled_read``    RW1C    0      A request read a disabled descriptor
==============  =====  ===================  ======  =====  ==============================================

The use of the descriptor fields in address generation and sampling is given
in the specification, sections 3.1 and 4.2.

5.4 Descriptor writes and capture
---------------------------------

Writes to the four words of a descriptor go to its shadow registers, and
reads return the shadows. A write to ``DESC_CTRL``, whatever its strobes,
updates that shadow and commits all four shadows to the active descriptor at
the ``ctrl_clk`` edge that ends the cycle in which the write is taken. Writes
to the other three words alone change nothing that the core uses.

The active descriptor selected by ``desc`` is captured at the ``clk`` edge
that follows the edge at which the request is transferred, whether or not the
request then waits, and every pass of the request uses that copy. A request
accepted before the commit edge uses the old descriptor, and one accepted at
the commit edge or later, whose capture edge follows the commit, uses the new
one, so a
request transferred after the write response has been seen uses the new
descriptor.

5.5 Status
----------

``STATUS.disabled_read`` sets when a request whose captured descriptor is
disabled passes address generation, no later than the cycle in which its
result is valid. An AXI4-Lite read of ``STATUS`` that is taken after that
cycle returns the bit set, unless software cleared it in between or
``ctrl_rst_n`` was asserted. The bit is not set by a request that has no
enabled pixel and an enabled descriptor. Both status bits stay set until
written with 1. Events that reach the control domain while ``ctrl_rst_n`` is
held are discarded.

5.6 Invalidate
--------------

A write of 1 to ``CONTROL.invalidate`` sets it. From a later cycle the core
holds ``sh_req_ready`` low. It waits until no request, pass or L2 read is
outstanding, clears every metadata and sector line and reports done. Then
``STATUS.invalidate_done`` sets and ``CONTROL.invalidate`` clears, the first
no later than the second, and ``sh_req_ready`` can rise again. Once
``CONTROL.invalidate`` reads 0 after the write, ``STATUS.invalidate_done``
reads 1 unless software has cleared it.

A write of 0 has no effect, and so does a write of 1 while
``CONTROL.invalidate`` reads 1. Software therefore starts a new invalidate
only after ``CONTROL.invalidate`` reads 0. The time to finish depends on the
L2, because every outstanding read must first be filled.

The caches hold copies of memory by address and are not kept coherent with
it. After the memory behind a surface changes, software runs an invalidate
before requests that read the changed memory.

6. Latency and throughput
=========================

A pass hits when its sector is valid in the sector cache and its block's
metadata line is valid in the metadata cache. A one-pass hit is a request
whose enabled texels lie in one sector of one block position
(``x >> 3``, ``y >> 3``) and whose pass hits, and an ``n``-pass hit is a
request of ``n`` passes that all hit. In a stream, each request is offered
as soon as the one before it is transferred. Cycle 0 is the cycle in which
the request is transferred, and the latency ends at the first cycle in which
``sh_rsp_valid`` is high with its result. A request is in flight over these
cycles.

The figures below hold with ``sh_rsp_ready`` high and with no fill beat
written to the banks while the request waits for its bank read. The
one-pass latency holds when every earlier request still in flight is a
one-pass hit, and the ``n``-pass latency when no earlier request is in
flight. The bounds after ``n``-pass hits hold when every earlier request
still in flight is a hit of at most ``n`` passes, of which at most ``k`` lie
in one block position: ``k`` is 1 when each pass lies in a block position of
its own, and at most 4, one for each sector of a block.

================================================  ===============================  ===============================  ==========
Figure                                            8 lanes                          4 lanes                          Limit
================================================  ===============================  ===============================  ==========
Hit latency, one pass                             14 cycles                        15 cycles                        15 cycles
Hit latency, ``n`` passes                         ``14 + n - 1`` cycles            ``15 + 2(n - 1)`` cycles
Hit latency, ``n`` passes, after ``n``-pass hits  At most ``3n + 3k + 9`` cycles   At most ``6n + 6k + 12`` cycles
Hit latency, one pass, after ``n``-pass hits      At most ``2n + 3k + 10`` cycles  At most ``4n + 6k + 14`` cycles
Requests taken in a stream of one-pass hits       1 per cycle                      1 per 2 cycles
Results in a stream of ``n``-pass hits            1 per ``n`` cycles               1 per ``2n`` cycles
Samples per cycle                                 2                                1
Decoder cycles per pass                           1                                2
Samples per cycle x decoder cycles per pass       2                                2                                at least 2
================================================  ===============================  ===============================  ==========

The testbench run ``+test=multipass +stream=hits`` measures the latency in
streams of ``n``-pass hits with ``k`` = 1, which is constant from the ninth
request on, and that of a one-pass hit after each stream. Its figures are
listed below. From two passes on they are ``3n + 11`` and ``2n + 12`` cycles
at 8 lanes and ``6n + 16`` and ``4n + 18`` at 4.

=========  ==============  ==============  ==============  ==============
``n``      8 lanes,        8 lanes,        4 lanes,        4 lanes,
           stream          one pass after  stream          one pass after
=========  ==============  ==============  ==============  ==============
1          14              14              15              15
2          17              16              28              26
4          23              20              40              34
8          35              28              64              50
=========  ==============  ==============  ==============  ==============

Each result carries two samples, one for each pixel. The latency of a miss
depends on the L2 and is not specified. A fill that wins a bank over the read
of a waiting hit adds one cycle to that hit's latency.

7. Resets
=========

7.1 Timing at the ports
-----------------------

Both resets are synchronous and active low, and each is registered once at its
pin. If the ``rst_n`` pin is low in cycles ``a`` to ``b``, the core is held in
reset in cycles ``a + 1`` to ``b + 1``. In those cycles ``sh_req_ready``,
``sh_rsp_valid``, ``l2_rd_valid`` and ``l2_fill_ready`` are low. A transfer in
cycle ``a`` is still taken, and the reset then acts on it. The core runs from
cycle ``b + 2``, the first cycle in which its ports can take a transfer. A
valid raised in cycle ``b + 1`` and held is taken normally.

The same holds for ``ctrl_rst_n`` in ``ctrl_clk`` cycles. If its pin is low in
``ctrl_clk`` cycles ``a`` to ``b``, the register file is held in reset in
``ctrl_clk`` cycles ``a + 1`` to ``b + 1``. In those cycles no AXI4-Lite ready
or valid output is high, and ``sh_req_ready`` is low in every ``clk`` cycle
that they cover.

Any cycle in which both registered resets are low is a power-on reset.

7.2 Effects
-----------

The effect of each reset at the ports is listed below. Sections 9.8 to 9.10
give the outcome for traffic in flight.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Ports
     - ``rst_n`` alone
     - ``ctrl_rst_n`` alone
     - Both together
   * - Shader request
     - Closed while held
     - Closed while held
     - Closed while held
   * - Shader result
     - Closed while held, waiting results discarded
     - Unaffected, accepted requests complete
     - Closed while held, waiting results discarded
   * - L2 read
     - Closed while held, then closed until the fills of earlier reads have
       arrived
     - Unaffected
     - Closed while held, the L2 port must be idle
   * - L2 fill
     - Closed while held, then fills of earlier reads taken and dropped
     - Unaffected
     - Closed while held, outstanding-read count cleared
   * - AXI4-Lite
     - Unaffected, registers kept
     - Idle while held, registers return to zero
     - Idle while held, registers return to zero

7.3 Minimum lengths
-------------------

Each reset pin must be held low for the minimum length listed below, with both
clocks running.

=======================  ================================  =================================
Reset                    Minimum length at the pin         Condition
=======================  ================================  =================================
``rst_n`` alone          2 ``clk`` cycles                  L2 keeps running
``ctrl_rst_n`` alone     2 ``ctrl_clk`` cycles             AXI4-Lite master reset with it
Both together            2 ``ctrl_clk`` cycles, both low   L2 port idle
=======================  ================================  =================================

8. Scan mode
============

In mode ``shift``, ``scan_en`` is 1 and both clock pins carry 100 MHz scan
clocks in phase. Chains 0 to 6 shift on ``clk`` and chain 7 on ``ctrl_clk``,
from ``scan_in[c]`` to ``scan_out[c]``. Every clock gate is open while
``scan_en`` is 1. The functional outputs follow the shifted values and carry
no meaning during shift. The flip-flops keep the shifted values afterwards, so
the block is given both resets before functional use.

9. Requests that meet
=====================

This section gives the outcome wherever requests meet on one address or one
resource, or states that the order is free.

9.1 Two pixels in one sector
----------------------------

Texels that lie in one sector of one block position (``x >> 3``,
``y >> 3``) are read by one pass, whichever pixel they belong to. A request
whose enabled texels all lie in one sector of one block position is one pass.
It makes at most one metadata read and one sector read on the L2 port, and
both pixels are filtered from one bank read. Two block positions that share a
block index under a small ``pitch_shift`` take separate passes, even where
they read the same sector. Pixels whose footprints overlap or are equal each
return the result of their own coordinates.

9.2 Misses merged into an outstanding line
------------------------------------------

A pass whose metadata line is pending merges with the miss that made it
pending, whether that miss came from the same request or an earlier one. No
second metadata read is made, and the pass waits for the same fill.

A pass whose sector is pending is a hit on the pending line. No second sector
read is made, and the pass waits in the pending FIFO until beat 1 of the
line's fill has been written. Neither it nor the miss that made the line
pending reads the banks before then, whatever passes come before them,
empty passes included.

The L2 port therefore sees one read for each line, however many passes and
requests refer to it between the read and its fill. A line that is pending or
that a waiting pass refers to is not replaced, so each fill lands in the line
that the merged passes expect.

9.3 Hit under miss
------------------

Passes keep request order. A pass that hits waits behind an earlier pass that
misses, in the metadata wait FIFO (16 passes) and at the head of the pending
FIFO (128 passes), and its result is returned after the earlier result. Later
misses can make their L2 reads while an earlier miss waits, so fills can
return in an order other than that of the requests. Results return in request
order whatever the order of the fills.

9.4 Fill against a bank read
----------------------------

A fill write and a bank read meet on the data banks (section 4.3). The fill
wins, and the read waits one cycle. A read that has lost once wins the next
cycle, in which ``l2_fill_ready`` is low and a waiting beat is written one
cycle later. The two do not address one line, because a fill writes a pending
line, which no pass reads until it is valid, and a victim line has no pass
that refers to it. Results are unchanged, and only latency moves.

9.5 Misses that meet on a set or on the metadata lines
------------------------------------------------------

A sector miss needs a victim way in its set that is not pending and that no
outstanding pass refers to. A metadata miss needs a line that is not pending
and has no reference. With none free, the pass waits in its stage, and
``sh_req_ready`` can fall, until a fill and the passes that use the line
release one. Passes in one set that follow each other see each other's
allocation. A second miss to the same sector hits the pending line, and a miss
to another sector takes another way. No sector is read twice while it is
outstanding. Nothing is lost or reordered, and the wait ends as long as the L2
returns fills.

9.6 Descriptor commit under traffic
-----------------------------------

A commit changes only requests transferred after it, by the edge rule of
section 5.4. A request transferred before the commit keeps its captured
descriptor for all its passes, including one that waits before address
generation while the commit takes place. A commit that disables a descriptor
makes later requests on it return zeros and set ``STATUS.disabled_read``.

A commit does not clear the caches. A descriptor that now points at other
memory reads that memory, and memory whose contents changed needs an
invalidate (section 5.6).

9.7 Invalidate under traffic
----------------------------

Requests transferred before the write of ``CONTROL.invalidate``, or after it
but before ``sh_req_ready`` falls, are completed and return their results
normally. Their passes can use the lines present before the invalidate, and
the invalidate waits for the fills of their reads, so no read is abandoned.
The invalidate does not wait for their results to be transferred on the
result port. Requests transferred after
``sh_req_ready`` rises again read every line afresh from the L2. Descriptor
writes during the invalidate are taken and committed normally.

9.8 Reset of ``rst_n`` alone
----------------------------

The outcome of a reset of ``rst_n`` alone with traffic in flight is listed
below.

- Requests whose results have not been transferred are discarded and return
  no result. ``sh_rsp_valid`` falls even when its result was not taken.
- A read that is presented but not yet taken is withdrawn and counts as not
  made.
- Reads already taken stay outstanding. The L2 must return their fills, which
  are taken and dropped after the reset. This includes the second beat of a
  fill whose first beat was taken before the reset.
- New reads wait, with ``l2_rd_valid`` low, until the last of those beats has
  been taken. A fill of a read made before the reset therefore cannot land
  in a line allocated after it.
- The register file keeps its contents, and a pending invalidate is carried
  out after the reset (section 9.12).
- Whether ``STATUS.disabled_read`` sets for a discarded request that read a
  disabled descriptor is free.

9.9 Reset of ``ctrl_rst_n`` alone
---------------------------------

The outcome of a reset of ``ctrl_rst_n`` alone with traffic in flight is
listed below.

- An AXI4-Lite write or read that has been taken but not answered gets no
  response. The master must be reset with the register file.
- Every register returns to zero, so every descriptor is disabled until
  software commits it again.
- ``sh_req_ready`` is low while the reset is held. Requests transferred before
  it complete with their captured descriptors and return their results.
- Status events that reach the control domain during the reset are
  discarded.
- A running invalidate is withdrawn with ``CONTROL.invalidate``. Whether the
  core still clears the lines is free, ``STATUS.invalidate_done`` is not set,
  and software writes the invalidate again after the reset.
- The L2 port is unaffected.

9.10 Both resets together
-------------------------

Both resets together clear the whole block, including the count of
outstanding reads. Requests whose results have not been transferred are
discarded, and AXI4-Lite transactions get no response. The L2 port must be
idle, with no read outstanding and no fill sent afterwards for a read made
before the reset. Because any cycle in which both registered resets are low is a
power-on reset, the two resets can overlap only when the L2 port is idle.

9.11 A request with no enabled pixel or a disabled descriptor
-------------------------------------------------------------

Such a request becomes one empty pass. It makes no cache access and no L2
read, takes a slot in the pending FIFO and waits its turn behind earlier
passes. It returns one result in request order, with both pixels zero and its
tag. A disabled descriptor sets ``STATUS.disabled_read``, also when no pixel
is enabled.

9.12 Invalidate and ``rst_n`` together
--------------------------------------

The request for an invalidate is held in the control domain until done is
recorded there, so a reset of ``rst_n`` delays an invalidate but never loses
it. An invalidate written while ``rst_n`` is held, or not finished when
``rst_n`` falls, is carried out after the reset ends. It waits for the fills of reads
made before the reset, and ``sh_req_ready`` stays low until it has finished.
One write gives one ``STATUS.invalidate_done``.

9.13 Register accesses that meet
--------------------------------

A read and a write of one register taken in the same ``ctrl_clk`` cycle are
not ordered, and the read returns the value before or after the write. A write
of 1 to a ``STATUS`` bit in the cycle in which the bit is set by an event
leaves it set, so no event is lost. A write of 1 to ``CONTROL.invalidate`` in the cycle
in which it clears has no effect. A control reset wins over a write in the
same cycle.
