.. ============================================================================
.. b01_first_placement.rst    Derivative B's flow through placement
.. ============================================================================

=========================================
B01: derivative B's flow to placement
=========================================

1. Run
======

This run is ``make VARIANT=b place THREADS=4`` into ``build/velella_tex_b``
on commit df7f956, from ``design_b.json`` on the updated kit's copies in
``build/kit_eco``. The files under ``rtl/b/`` were still copies of release
1.1's, so the run tests B's flow and outline, not B's area savings. Other
work shared the machine (load average about 18 on 15 cores). The stage
times, as the flow wrote them:

==============  ========
Stage           Time
==============  ========
Synthesis       80 s
Floorplan       11 s
Taps            6 s
Power grid      589 s
Scan insertion  7 s
Global place    270 s
Scan stitching  24 s
Detailed place  183 s
Placed report   49 s
==============  ========

The synthesized netlist has no banned cell (``make VARIANT=b
check-banned-b``), and two synthesis runs gave the same netlist (SHA-256
``bbcdec61...``). From the same tree, ``make synth`` of release 1.1 gave
release 1.1's netlist byte for byte (``ad6d275d...``, as run R11's), and its
floorplan stage wrote R11's ``floorplan.odb`` byte for byte.

2. Outline
==========

The floorplan removed every synthesis buffer by name and sized the die from
the netlist that remained. Its log::

    Buffers: 7256 of 7256 removed, 77067 cells before, 69811 after
    Floorplan: outline sized from the netlist
    Floorplan: cells 10382.9 um2, macros 6999.0 um2, core 158.598 x 206.820 um, die 160.758 x 208.980 um
    Floorplan: utilization 52.99%, die aspect 1.3000, die area 33595.2 um2
    Regions: west strip 55.01, bank column 16.72, channel 55.01, bank column 16.72, east strip 15.13 um
    Regions: south strip 38.78 um tall below the bank columns

The banks sit 0.012 um below the north core edge in MY and R180 (left
column) and R0 and MX (right column), every other macro is R0 with its pins
facing west, and every port lies on its edge of release 1.1
(``check-targets``, all checks passed). The west macro column landed 3.98 um
from the left bank column, 2 um more than in release 1.1, after its shift
onto the M9 straps, so 439 row segments of 1.728 um between the two halos
were removed.

3. Cells and area
=================

The cell counts below exclude taps and macros, and R11's come from its
``placed.odb``.

===========================  ===========  ===========
Point                        B01          R11
===========================  ===========  ===========
Synthesized                  77,067       76,842
Synthesis buffers            7,256        7,201
At floorplan                 69,811       76,842
After global placement       78,982       78,876
After detailed placement     80,173       80,016
Buffers after placement      10,082       10,087
Placed cell area, um2        12,488.9     12,464.4
Die area, um2                33,595.2     34,565
Placed utilization           59.88%       58.1%
===========================  ===========  ===========

Removing the synthesis buffers saved no placed cell. The timing-driven
global placement strips and rebuffers the netlist in each reweight, and it
did so in R11 too (first pass: 8,242 buffers removed, 7,841 inserted). In
B01 its first pass found 1,088 slew violations, against 394 in R11, and its
``repair_design`` inserted 4,330 buffers. Only the outline gains, since it
is sized without the buffers, and the placed utilization rises with it.

4. Placed timing
================

The placed report (``reports/placed_timing.txt``, SS, ideal clocks, scan
flops and clock gates in, 5% OCV, 27 ps setup uncertainty and the macros'
10% derate)::

    setup_wns_ps            -5.8
    setup_tns_ps          -103.3
    hold_wns_ps             26.3
    route_overflow             0
    vt_SL_pct               6.35

The worst path into each endpoint group (``reports/placed_units.txt``):

======================  =========  ==============================================
Endpoints               Slack ps   Start
======================  =========  ==============================================
``u_filter``            -5.8       ``u_decoder.out_request``
``u_result_queue``      -5.4       ``u_filter`` digit register
``u_meta_cache``        -1.7       ``u_addr_gen.out_pass``, victim choice
``u_addr_gen``          +0.8       ``u_addr_gen.row_base``
``u_sector_tags``       +0.8       metadata macro ``rdata_out``
Bank inputs             +1.8       ``u_l2_port.fill_select_low``
``u_pending_fifo``      +1.9       ``u_pending_fifo.bank_read_row``
Outputs                 +5.7       a sector tag's sequence number to ``scan_out``
``u_decoder``           +17.4      ``u_decoder.shift_position``
======================  =========  ==============================================

Every path below zero runs from the decoder's output register into the
filter's first stage, or from the filter's digit registers into the result
queue. Release 1.1 placed at -3.0 ps and -0.09 ns (R9, on the installed
kit).

5. Congestion
=============

The placed report's global route ended with no overflow on any layer after
one extra iteration. M3 carried the most, at 52.3% of its derated
resources. Cell density by region of the placed database, counted by cell
centre over the area of the rows:

========  ===========
Region    Density
========  ===========
West      60.3%
Channel   56.6%
East      53.1%
South     57.5%
========  ===========

No region overflows.

6. Checks
=========

``check-targets`` passed on ``placed.odb`` and, with
``--global-placement``, on ``stitched.odb``. ``check-targets-selftest``
failed on its three planted faults as expected, ``check-bumps`` and
``check-banned-b`` passed, and ``check-banned-b-selftest`` caught the
planted xp33 cell. ``signoff run signoff/velella_tex_b.toml --early
build/velella_tex_b/stitched.odb`` passed lock, placement, exceptions,
constrained and sdc, 5 checks in all.

The clock tree, routing and the full sign-off were not run. Hold here has
ideal clocks.
