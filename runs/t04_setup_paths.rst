.. ============================================================================
.. t04_setup_paths.rst    Setup paths, Vt swap and wire estimates on R4
.. ============================================================================

=====================================
T04: setup paths and Vt swap on R4
=====================================

These trials read R4's databases in OpenROAD sessions of their own, with the
sign-off's parasitics of R4 per corner. They reproduce R4's sign-off: setup
-181.1 ps and TNS -54.24 ns at SS on 1,239 endpoints, hold -89.9 ps at FF on
287 endpoints.

Paths
=====

The worst path, ``u_decoder.bank_bits[352]`` to ``add_field[45]``, has 12
stages with 706 ps in cells and 146 ps in wire. It runs 283 um for endpoints
93 um apart, up and down across the bank read band (y 167, 119, 102, 174 and
74 um). Its launching gate's branch arrives at 602 ps and the capturing
gate's at 490 ps, 62 ps after the reconvergence credit. At placement the
same group read -39.7 ps. The worst groups are listed below.

===  ==============================================  ========  ======  ===============
#    Start to end                                    Slack ps  Stages  Cell / wire ps
===  ==============================================  ========  ======  ===============
1    ``u_decoder.bank_bits`` to ``add_field``        -181.1    12      706 / 146
2    ``u_addr_gen.out_pass`` to ``u_meta_cache``     -140.7    21      735 / 129
3    ``sample_index`` to ``texels``                  -132.7    21      741 / 160
4    ``sample_index`` to ``row_base``                -103.4    21      726 / 65
6    ``u_decoder.out_request`` to ``u_filter``       -100.6    19      733 / 23
8    ``u_filter`` to ``u_result_queue.entry_data``   -90.0     21      673 / 73
10   ``u_regfile.descriptors`` to ``row_base``       -85.6     19      625 / 12
===  ==============================================  ========  ======  ===============

The metadata cache's 16 line-address registers (544 flops) and their
compare logic were placed at the north end of the central channel, so the
compare-and-allocate loop crosses the west bank column twice. The
``sample_index`` registers fan out through buffer trees of up to 16
buffers. On most groups the launch arrives 80 to 207 ps after the capture.
The filter to result queue path spends 834 ps in cells at placement against
about 844 ps available; no placement change reaches the placed aim of -45 ps
there, which would need a result register in the filter (one more cycle of
hit latency). No RTL change was made.

Vt swap
=======

``flow/vt_swap.tcl`` swaps logic cells on paths under 10 ps of setup slack
to the SLVT cell of the same footprint and pin shapes, worst path first, in
up to four rounds, and stops at 21% SLVT. A cell whose output has under 10
ps of hold slack keeps its Vt, and a swap that ends on a failing hold path
goes back. It fails if its stop share or its result passes the 25% ceiling.
The table gives R4's databases before and after.

==========================================  ====================  ===========  =====  ===========
Database, parasitics                        Setup WNS / TNS       Hold FF      SLVT   Leakage SS
==========================================  ====================  ===========  =====  ===========
``cts.odb``, estimates, before              -113.6 ps / -46.3 ns  -2.5 ps      14.4%  1.341 mW
``cts.odb``, 3,819 swaps                    -110.4 ps / -16.8 ns  -2.5 ps      18.5%  1.568 mW
``routed.odb``, sign-off SPEF, before       -181.1 ps / -54.2 ns  -89.9 ps     15.4%  1.462 mW
``routed.odb``, 4,278 swaps                 -111.0 ps / -23.2 ns  -89.9 ps     19.9%  1.723 mW
==========================================  ====================  ===========  =====  ===========

On the routed database a swap keeps every wire, so the flow runs it after
detailed routing (``route_vt``) on parasitics that ``route_extract``
writes in a session with one corner. Extraction inside a session with both
corners read -62.2 ps on the same layout.

Wire estimates
==============

On R4's final placement the sign-off's SPEF reads signal nets 17% higher in
capacitance and 32% higher in resistance than the placement estimate, net by
net, but per-net totals do not predict timing. Matching worst slack and TNS
on the same placement instead gave a signal capacitance of 0.1872 fF/um (8%
over the kit's 0.1733) with resistance unchanged: -184.8 ps and -52.7 ns
against the SPEF's -181.1 ps and -54.2 ns. With it, R4's ``placed.odb``
reads -117.1 ps and -17.3 ns instead of -96.2 ps and -7.8 ns. Global-route
parasitics were not compared: R4 went from -113.6 ps after the tree to
-365.6 ps right after global route, far more than this gap.

``sh_req_ready``
================

The -1.0 ps path starts at ``u_regfile.invalidate_request`` on ``ctrl_clk``
and reaches the port through six cells. The ``ctrl_clk`` launch costs about
35 ps over a ``clk`` register, 25 ps of later arrival and 10 ps of extra
uncertainty. The specification's section on descriptor sampling now says why
the port may depend on the two ``ctrl_clk`` registers; the swapped database
meets the budget with 59.8 ps to spare.
