.. ============================================================================
.. p01_trial_placement.rst    First placed run of the full design
.. ============================================================================

==============================
P01: first placement at SS
==============================

The flow ran from synthesis to detailed placement (``make place
BUILD_DIR=build/trial1 THREADS=6``) on the RTL of the working tree after
commit 8ba0bdd, with ``DECODE_LANES`` at 4 and before any timing repair. The
decoder already had its two offset cycles. Timing is at SS with ideal clocks,
placement parasitics, 5% OCV, 10% on the macros and 27 ps setup uncertainty.

The report's summary lines::

    setup_wns_ps          -353.6
    setup_tns_ps       -307521.0
    hold_wns_ps              8.8
    cells                  80500
    utilization_pct        58.30

The worst path of each endpoint group, read from the placed database:

===========================  =========  ===================================================
Endpoints                    Slack ps   Start
===========================  =========  ===================================================
``u_result_queue``           -354       ``u_filter`` cycle 13 register
Bank ``addr_in``             -334       ``u_l2_port.fill_id``, miss-table lookup
``u_decoder``                -327       ``u_decoder.offset_code``
``u_sector_tags``            -288       metadata macro ``rdata_out``
``u_filter``                 -271       ``u_decoder.out_request``
``u_addr_gen``               -155       port ``sh_req_data[98]``, descriptor select
Tag macro ``addr_in``        -49        metadata macro ``rdata_out``
``u_meta_cache``             -29        metadata macro ``rdata_out``
``u_pending_fifo``           -20        tag macro ``rd_out``
Output ``l2_fill_ready``     -2         ``u_l2_port.fill_meta``
``u_l2_port``                +89        port ``l2_rd_ready``
``u_regfile``                +362       port ``axi_araddr``
===========================  =========  ===================================================

The flow had no repair step yet, so every figure is the logic as
synthesized. Each of the six worst groups has one cause in the RTL:

- The filter's vertical stage and the result queue's write select share
  cycle 13. The filter is rebalanced between its two cycles.
- The bank address of a fill comes through a 128-entry lookup from the fill
  register. The row is looked up from the ``l2_fill_id`` port in the cycle
  the beat is taken and registered with it.
- The decoder's shifter stage still held part of the offset sum. The offsets
  are finished in cycle 9 before the shift.
- The tag stage's set lookups wait for the metadata code. They are made for
  all four sectors from the block address and selected by the late sector.
- The descriptor select sat behind the 45% input budget of ``sh_req_data``.
  The descriptor is now captured one edge after acceptance, which the
  specification states.

Global routing, congestion, hold repair and the clock tree were not run on
this database. The victim choice of this netlist was later found to be wrong
in synthesis (a signed index cast), so its function was never judged.
