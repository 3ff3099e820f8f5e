.. ============================================================================
.. p02_repair_placement.rst    Placement with repair after the RTL fixes
.. ============================================================================

====================================
P02: placement with timing repair
====================================

This run is ``make place THREADS=8`` into ``build/velella_tex`` on commit
7920adf, which carries the RTL fixes that P01 called for and the flow's new
repair step. Synthesis now uses an ABC script that keeps the structure of the
hand-built adders (``dc2 -l`` without ``&dch``, mapped at 700 ps), global
placement is routability-driven only, and ``repair_design`` and
``repair_timing -setup`` run after global placement with Vt swapping under
the 25% SLVT cap. Timing-driven global placement was dropped because one of
its rebuffering passes took ten of its thirteen minutes in P01.

The floorplan log::

    Floorplan: cells 10742.9 um2, macros 6999.0 um2, core 160.218 x 208.980 um, die 162.378 x 211.140 um
    Floorplan: utilization 52.99%, die aspect 1.3003

The report's summary lines::

    setup_wns_ps           -68.4
    setup_tns_ps         -4699.2
    hold_wns_ps              7.2
    route_overflow             0
    cells                  79923
    utilization_pct        59.09
    vt_SL_pct              16.62

The figures before and after, P01 against P02:

=====================  =========  =========
Figure                 P01        P02
=====================  =========  =========
WNS at SS, ps          -353.6     -68.4
TNS at SS, ns          -307.5     -4.7
Hold at SS, ps         +8.8       +7.2
Route overflow         not run    0
Cells                  80,500     79,923
SLVT share             3.5%       16.6%
Global placement       822 s      204 s
=====================  =========  =========

The worst path of each endpoint group after repair:

=======================  =========  ================================================
Endpoints                Slack ps   Start
=======================  =========  ================================================
``u_filter``             -68.4      ``u_decoder.out_request``
``u_result_queue``       -56.7      ``u_filter`` cycle 13 digit register
``u_decoder``            -23.6      ``u_decoder.shift_coarse``
``u_pending_fifo``       -22.3      port ``sh_rsp_ready``, credit count
``u_meta_cache``         -21.9      ``u_addr_gen.out_pass``, victim choice
``u_addr_gen``           -18.2      ``u_addr_gen.sample_index``
Output ``l2_fill_ready``  -14.2     ``core_rst_n``
``u_sector_tags``        -2.7       metadata macro ``rdata_out``
Bank ``addr_in``         +5.4       ``u_l2_port.fill_select_low``
=======================  =========  ================================================

Placed setup is 7.5% of the period short, against the aim of about 5%. The
filter's two cycles remain the cause: ``repair_timing`` stops on logic depth
in its carry-save trees, and the result queue's write select sits after the
filter's last stage. Both filter groups need a further split of work between
cycles 12 and 13, or a result queue whose entries load from a registered
filter output while the head keeps its bypass. The clock tree, hold repair
and routing were not run, and hold here is with ideal clocks.

Cells by unit at this synthesis (75,649 in the netlist, 13.4% SLVT):

=====================  ======
Unit                   Cells
=====================  ======
``vtex_decoder``       20,110
``vtex_filter``        14,722
``vtex_sector_tags``   12,991
``vtex_meta_cache``    11,161
``vtex_addr_gen``      6,444
``vtex_regfile``       5,680
``vtex_result_queue``  2,079
``vtex_l2_port``       1,332
``vtex_pending_fifo``  1,007
Other                  110
=====================  ======

Instances that the kit's update will ban: 91 (``AOI211x1`` 70 and
``AOI221x1`` 21, in RVT and SLVT), and no xp33 cell.

``signoff run --early`` on the stitched database of this run gave SIGNOFF
PARTIAL with lock, placement (taps), exceptions, constrained and sdc passing.
