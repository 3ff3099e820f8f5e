.. ============================================================================
.. design_review.rst    Review cases of the plan and their coverage
.. ============================================================================

=========================================
Velella-TEX texture unit: design review
=========================================

1. Review
=========

The plan of Velella-TEX was reviewed before any design work by working
concrete cases through it: traffic, limits, errors and mode changes, budgets
across boundaries and corners, and the floorplan. Each case below failed under
the plan as it then stood, and its fix now stands in the specification, the
constraints or the flow. Cases R1 to R21 come from the first review and cases
S1 to S5 from a second one. Cases R22 to R25 come from the review of
derivative B, the same block rebuilt in less area on the updated kit. A
later change to the architecture is reviewed the same way, and its cases
are added to this table.

A case is serious when it misses a target or returns a wrong result in normal
operation. It is moderate when it does so only in a special case of traffic,
reset or configuration, or when a budget does not hold, and minor when a rule
is unclear or a figure is wrong without a wrong result.

2. Cases
========

The cases are listed below with the test or run that covers each of them. The
bench runs are those of the top-level testbench, and the Murphi models run
under ``make model``. Every status comes from run R12, the release run of
release 1.2, which built and signed off the frozen design, its kit-update
ECO and derivative B on commit 09361e0, unless it names another run. The
bench runs passed in the sign-off of each level there. The statuses of the
models come from ``make model`` on commit aa7326a and those of placement
from run P02, since R12 runs neither. The ECO also went through sign-off in
runs R6, R7d, R8, R9c and R11, and B in runs B02 and B04.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 26 24 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Both pixels at the centre of a code 3 block touch four sectors. The four
       passes leave one a cycle, so the result is valid at cycle 16, and a
       footprint across block corners takes eight passes and 20 cycles,
       against the limit of 15.
     - Serious
     - The hit latency is defined for a one-pass request. A request of ``n``
       passes that all hit takes ``14 + n - 1`` cycles at 8 lanes and
       ``15 + 2(n - 1)`` at 4 (specification, section 6.2).
     - Bench runs ``workload`` (``hit_latency_cycles``) and ``multipass``
       (latency by pass count)
     - Passes (workload, multipass)
   * - R2
     - A pass waits for metadata line X while a later hit on line Y returns
       first, and the texels of a request with passes in both lines are
       merged with those of the next request.
     - Serious
     - Once a pass waits, every later pass queues behind it in the in-order
       wait FIFO, and a line that a waiting pass refers to is not replaced.
     - Bench run ``misses`` (metadata misses and hits interleaved, result
       order), Murphi model ``l2_messages``
     - Passes (misses, l2_messages, tag_pipeline)
   * - R3
     - Pass A allocates a way in set 3 while pass B, next in set 4, reads all
       four single-port tag macros on the same edge. B hits falsely or loads
       its sector a second time.
     - Serious
     - An allocation stalls the tag stage for one cycle in which the tag is
       written. A bypass register serves a following pass of the same set.
     - Bench run ``misses`` (back-to-back misses to consecutive sectors after
       an invalidate, no sector loaded twice), Murphi model ``tag_pipeline``
     - Passes (misses, tag_pipeline)
   * - R4
     - A subblock holding 0 and 128 in one channel needs 8-bit residuals, and
       its 44 header bits and 512 residual bits do not fit a sector.
     - Serious
     - Code 3 stores the block raw, subblock ``s`` in sector ``s``.
     - Bench run ``format`` (every code and width, such a subblock)
     - Passes (format)
   * - R5
     - At 6 lanes a pass takes two decoder cycles, which gives 1.0 sample per
       cycle against a goal of 1.5 set as lanes divided by 4.
     - Serious
     - The RTL accepts 4 or 8 lanes only. The goal is samples per cycle times
       decoder cycles per pass, at least 2.
     - Bench run ``workload`` figures against the locked goal
     - Passes (workload at 4 lanes)
   * - R6
     - Beat 0 of ID 0 is taken and ``rst_n`` falls. After release the first
       miss reuses ID 0, and the old beat 1 is written as the low half of the
       new line.
     - Serious
     - The outstanding-read count and the beat phase survive ``rst_n`` alone.
       After it, reads wait and fills are dropped until the count is zero.
     - Bench run ``reset_core`` (a fill half delivered, reads outstanding),
       Murphi model ``l2_messages``
     - Passes (reset_core, l2_messages)
   * - R7
     - With the bank select as an early shifter stage, 32 shifters need about
       4,300 nets across an 84 um gap that has about 2,600 vertical tracks.
     - Serious
     - Each shifter selects a window within each bank first and the bank
       last, about 28 crossing nets each. The banks are oriented so that their
       read-data pins meet at mid-height of the channel.
     - Congestion map and overflow at global route of the first placed run
       (run record)
     - Global route overflow 0 at placement
   * - R8
     - The pass at the head keeps losing its bank read to fills, and its way
       is chosen as a victim and overwritten before it reads.
     - Moderate
     - A pass refers to its line until its sector register loads. A read that
       has lost once wins the next cycle.
     - Bench run ``backpressure`` (a long fill stream against hits), Murphi
       model ``tag_pipeline``
     - Passes (backpressure)
   * - R9
     - Filter weights of 8 bits cannot represent 1.0, so a texel of 255 at
       fraction 0 returns 254.
     - Moderate
     - Weights run from 0 to 256.
     - Bench run ``edges`` (a constant surface at every fraction)
     - Passes (format)
   * - R10
     - A pass through the pending-FIFO bypass took no slot, so it and the next
       miss could share a read ID.
     - Moderate
     - Every pass takes a slot, a bypassed or empty one included.
     - Bench run ``misses`` after a reset and an invalidate, checking that no
       two outstanding reads share an ID
     - Passes (misses, reset_core)
   * - R11
     - A synchronous reset does not reach flip-flops behind a closed clock
       gate, so ``sh_rsp_valid`` stays high through a reset while
       ``sh_rsp_ready`` is held low.
     - Moderate
     - The internal reset is ORed into every gate enable, and valid and
       handshake flip-flops use the ungated clock.
     - Bench run ``reset_core`` (results held back), four-state Icarus run
     - Passes (reset_core, and the four-state reset check in run R12)
   * - R12
     - A descriptor is read half updated between two of its AXI4-Lite writes.
     - Moderate
     - Shadow registers are committed by the write of ``DESC_CTRL``.
     - Bench run ``descriptors`` (rewrites under traffic)
     - Passes (descriptors)
   * - R13
     - The decoder's 24,000 cells was a minimum. A 512-to-7-bit shifter needs
       about 560 selects and the kit has no 2:1 mux cell, so the decoder is
       about 30,000 cells and the block about 57,000 at 8 lanes.
     - Moderate
     - The budget is corrected, and the lane count is set after the first
       synthesis.
     - Cell count by unit of the first synthesis (run record)
     - Recorded in the first synthesis
   * - R14
     - The west strip was over 59% full at floorplan while the east strip was
       near 15%.
     - Moderate
     - The west strip is 50 um wide and the east strip 12 um.
     - Utilization map of the first placed run (run record)
     - Utilization map not yet read
   * - R15
     - The metadata macros take 128 bits a cycle, so a metadata fill cannot
       be written at the fill rate.
     - Minor
     - ``l2_fill_ready`` is low in the cycle after each metadata beat.
     - Bench run ``misses``
     - Passes (misses)
   * - R16
     - A one-cycle event of the core domain falls between two ``ctrl_clk``
       edges and is lost.
     - Minor
     - Such events are held until the control domain acknowledges them.
     - Bench run ``descriptors`` (a disabled descriptor at both phases of
       ``ctrl_clk``)
     - Passes (descriptors)
   * - R17
     - The port rules followed the reset pins while the logic follows the
       registered reset, so port and logic disagree for one cycle.
     - Minor
     - Every handshake follows the registered reset, and each reset lasts at
       least two cycles of its own clock.
     - Bench runs ``reset_core``, ``reset_ctrl`` and ``reset_both`` (an
       access in the first cycle after each reset)
     - Passes (reset runs)
   * - R18
     - The two clock trees cannot be balanced at both corners, because wire
       delay does not scale between them.
     - Minor
     - The skew at the fast corner is budgeted, and the crossing bits are
       repaired for hold.
     - Sign-off timing at FF for the clock crossing
     - Passes (hold at FF in run R12's sign-off of all three levels)
   * - R19
     - The bank columns were 16.7 um wide for macros 16.72 um wide.
     - Minor
     - The columns are 16.72 um wide.
     - Floorplan and placement runs (macros placed legally, no overlap)
     - Done in the floorplan
   * - R20
     - After the kit update 23 functions have no allowed cell at any size, so
       an ``AOI211x1`` has no one-for-one replacement.
     - Serious
     - The ECO remaps banned instances by a decomposition table, legalizes
       inside the fixed outline, repairs and reroutes. Banned instances are
       counted from the first synthesis on.
     - Banned-cell count of each synthesis (run records), ECO netlist check
     - Counts recorded. The ECO netlist has no banned cell, and its
       sign-off passes in run R12
   * - R21
     - During ``ctrl_rst_n`` alone the shader port kept taking requests, which
       read disabled descriptors and returned zeros while the status register
       that flags them was in reset.
     - Minor
     - ``sh_req_ready`` is low while ``ctrl_rst_n`` is held, and passes
       already accepted complete.
     - Bench run ``reset_ctrl`` in mid-traffic
     - Passes (reset_ctrl)
   * - R22
     - B's RTL could not be selected without changing the inputs of release
       1.1's stages or hiding B from the bench. A top parameter leaves the
       bench, coverage, mutants and equivalence on 1.1's RTL, and an
       ``ifdef`` edits a file that 1.1's synthesis stamp covers.
     - Serious
     - B's changed modules stand under ``rtl/b/`` with the same module
       names, named only in ``design_b.json``, with B's own settings
       (``VARIANT=b``) and build folder.
     - A synthesis of release 1.1 from the new tree, byte-identical to run
       R11's netlist; bench, coverage and mutants on ``design_b.json`` in CI
     - Passes. Release 1.1's synthesis in run R12 gives run R11's
       netlist byte for byte, and B's bench, coverage and mutants pass on
       ``design_b.json`` in R12's sign-off of B and in CI
   * - R23
     - Trimming the wait FIFO to the fields that later stages read saves
       nothing, since every field of a waiting pass is read after it leaves.
     - Minor
     - Every field is kept, and each texel's subblock and texel index are
       carried as the block coordinates they come from, 24 bits in place of
       48 an entry.
     - Bench runs ``misses``, ``descriptors`` and ``random`` on B (metadata
       misses with a descriptor commit while passes wait)
     - Passes (misses, descriptors and random on B, run R12)
   * - R24
     - A pixel select in front of a shared filter adds an AND-OR stage to a
       path that closes at +10.6 ps on the updated kit, and no cycle can be
       added within the 15-cycle latency.
     - Serious
     - The pixel is selected in the decoder's base-add cycle, so the
       filter's first stage starts from flip-flops.
     - B's placed timing at SS on that path; bench figures of 15 cycles and
       15 + 2 (n - 1) for n passes
     - Passes. Run R12 placed B byte for byte as run B02, which read
       -3.6 ps into the filter's first stage and +62.8 ps into the pixel
       register; +6.4 ps at SS in R12's sign-off of B; latency 15
       cycles, and 17 to 29 for 2 to 8 passes (run B02)
   * - R25
     - The tree met the port registers' band only on estimates. After
       routing 79 port registers needed delay, and the updated RC moved 11
       more.
     - Moderate
     - The tree stage gives trunk-net registers a buffer of their own and
       delays early port registers to 20 ps inside the band, and the repair
       after routing remains the backstop with its cells reported.
     - B's clock report after the tree and after routing, with the repair's
       buffer count
     - Passes. Run R12 on B: no port register outside the band after
       the tree (worst 27.8 ps) or after routing (26.4 ps), and the
       repair after routing delayed none
   * - S1
     - A descriptor is committed or reset after a request is accepted but
       while it still waits before address generation, and the request reads
       the new descriptor.
     - Moderate
     - The descriptor is captured at the edge after the one at which the
       request is accepted, whether or not it then waits, before a control
       reset can clear it (specification, section 5.3).
     - Bench run ``descriptors``
     - Passes (descriptors)
   * - S2
     - ``rst_n`` during an invalidate clears the core's done before the
       control domain records it, and software waits for done forever.
     - Moderate
     - The invalidate request is held in the control domain until done is
       recorded there, and the core carries out a request still held after
       ``rst_n`` (specification, section 5.4).
     - Bench run ``invalidate``
     - Passes (invalidate)
   * - S3
     - At 4 lanes the request port takes a one-pass hit every cycle, and the
       sector tags write a pass every cycle, while the decoder finishes one
       pass every two cycles. Hits fill the pending FIFO and the latency
       grows without bound.
     - Serious
     - At 4 lanes the pending FIFO's space falls for the cycle after each
       write, so the tags write at most one pass every two cycles, and
       ``sh_req_ready`` is low in the cycle after each accepted request
       (specification, section 6.1).
     - Bench runs ``workload`` and ``+test=multipass +stream=hits`` at 4
       lanes (streams of hits of 1, 2, 4 and 8 passes, each latency held to
       its bound)
     - Passes. Workload at 4 lanes in run R12, and the stream run in B's
       sign-off bench after it. The frozen RTL keeps the fault for hits of
       several passes
   * - S4
     - No budget was given for skew between the ``clk`` and ``ctrl_clk``
       pins, so paths between the two clocks could fail in the chip.
     - Moderate
     - The chip keeps the skew within 10 ps at every corner, as the
       integration notes state, and the constraints add it to the uncertainty
       between the two clocks.
     - Sign-off timing at SS and FF
     - Constraints in place. Paths between the clocks pass at SS and FF
       in run R12's sign-off of all three levels
   * - S5
     - A request with both pixels disabled had no defined result, so the
       shader core could wait for one forever.
     - Minor
     - Each accepted request returns one result, disabled pixels are zero,
       and such a request is one empty pass with no cache access
       (specification, sections 2.2 and 4.4).
     - Bench run ``edges``
     - Passes (edges)
