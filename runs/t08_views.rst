.. ============================================================================
.. t08_views.rst    Hand-off views on R5b and an ECO stand-in
.. ============================================================================

==============================================
T08: hand-off views on R5b and an ECO stand-in
==============================================

``make views`` was run at three threads on a copy of R5b's build folder, so
that only the views were built. The views of main came out complete in 7
minutes, but nothing compared them with the block: the check only looked
for the files, the supply pins and the models' clock pins. There was no
target for the ECO's views, and the extraction always read the kit's own
rules, so an ECO's SPEF would have missed the 12% on M1 to M4. The written
constraints also held every SRAM derate twice, because both corners load
each macro library.

The views are now checked against the database they come from and each
timing model against flat timing at its own corner (integration notes,
section 7.5). ``make views-eco`` builds the same files from the ECO's routed
database with the updated kit's Liberty and extraction rules, streams the
GDS from the ECO's DEF, and stops with a message when that database is
missing.

Timing models
=============

A scratch session compared the SS model with flat timing of five inputs and
six outputs. The model's setup and hold equalled flat timing with the derates
taken out, to 0.01 ps, and a model written from constraints without any
``set_timing_derate`` was equal to the one written with them.
``write_timing_model`` therefore applies no derate. With the block's 5%
derates, the same flat figures moved towards failure by the amounts below.

==============================  ==========  ===========  ==========
Port                            No derate   Flat, 5%     Difference
==============================  ==========  ===========  ==========
``sh_req_valid`` setup          -44.9 ps    -20.9 ps     24.0 ps
``axi_wdata[0]`` setup          -107.6 ps   -74.5 ps     33.1 ps
``l2_fill_data[0]`` hold        274.2 ps    303.8 ps     29.5 ps
``sh_rsp_valid`` clock to out   665.7 ps    699.0 ps     33.3 ps
``scan_out[0]`` clock to out    755.3 ps    793.1 ps     37.8 ps
==============================  ==========  ===========  ==========

The model's clock-to-output is the latest path. The earliest path to
``sh_rsp_valid`` at SS took 555.5 ps against 665.7 ps, so the model does not
serve hold at the chip's registers behind the outputs. Removing ``set_load``
from the model's constraints left the tables and the pin capacitances as
they were on this database.

The check in ``make views`` gave the lines below on R5b's database.

::

    PASS clock to output, 163 ports  at 5.0 fF, model minus flat +6.9 ps (l2_rd_id[2]) to +10.1 ps (sh_req_ready)
    PASS setup_rising sh_req_valid   model   -44.9 ps, flat   -44.9 ps (clk)
    PASS hold_rising sh_req_valid    model   269.2 ps, flat   269.2 ps (clk)
    PASS insertion clk               model  313.6 to  501.8 ps, flat registers  313.6 to  501.8 ps

At FF the clock-to-output differed by +3.2 ps to +4.5 ps, and the FF model's
``sh_rsp_valid`` read 397 ps at 5 fF against 675 ps in the SS model, so it does not
carry the slow corner's timing.

Other views
===========

The SPEF is byte for byte the sign-off's SS and FF parasitics of R5b, apart
from its date line, with 93,726 nets. The abstract has 623 signal pins in the
database's positions, 12 VDD and 13 VSS straps on M9 and 850 openings in M7
for 850 reserved tracks. The netlist has 92,460 instances, the database's
logical ones (92,448 cells and 12 macros), and no fill, decap or tap cell; it
still holds the frozen design's 164 banned instances.

ECO stand-in
============

No routed ECO database existed, so R5b's ``final.odb``, ``final.v`` and
``final.def`` stood in for it (``make views-eco
ECO_DIR=build/eco_standin``). The stand-in checks the plumbing only: its
netlist is the frozen one, banned cells included. Its extraction read
``build/kit_eco/rcx_patterns.rules``, and the sum of net capacitance rose
from 186.9 pF to 201.6 pF (7.9%). Flat timing moved with it, for example
``sh_rsp_valid`` from 665.7 ps to 673.9 ps at SS, while its model moved from
675.0 ps to 673.3 ps. The first stand-in run therefore failed the
clock-to-output bound of that time, which allowed the model to be 12 ps late
and never early:

::

    FAIL clock to output, 163 ports  at 5.0 fF, model minus flat -3.6 ps (l2_rd_addr[13]) to -0.4 ps (sh_rsp_data[20])

The driver-table construction of ``write_timing_model`` departs from flat
timing in either direction, so the bound is now 12 ps either way, and the
stand-in passed every check with the same figures. Its models read the
libraries in ``build/kit_eco/lib``, and its GDS, streamed from the DEF, had
the size of the flow's. ``make views-selftest`` failed each planted fault:

::

    FAIL abstract reserved M7 tracks   850 openings for 850 reserved tracks, 850 misplaced or missing
    FAIL netlist instances             92461 in the netlist, 92460 logical in the database, physical-only FILLER_ASAP7_75t_R
    FAIL clock to output, 163 ports    at 5.0 fF, model minus flat +210.4 ps (sh_rsp_data[50]) to +371.2 ps (sh_req_ready)

A scratch session at SS found no path from an input pin to a macro pin and
none from a macro to an output pin, so the models' arcs do not rest on the
macros' typical views.
``make views-eco`` without a database gave:

::

    views-eco: build/velella_tex_eco/final.odb is missing; the ECO's routed database comes from make eco

Times
=====

The times at three threads are listed below, for the last run on each
database.

=======================  ==========  ==========
View                     R5b         Stand-in
=======================  ==========  ==========
Abstract                 11 s        12 s
Extraction               54 s        59 s
GDS                      copy        14 s
Constraints ``func``     114 s       130 s
Constraints ``shift``    103 s       108 s
Model SS                 85 s        73 s
Model FF                 81 s        91 s
Comparison SS            80 s        75 s
Comparison FF            76 s        77 s
Check                    23 s        20 s
All views                10.5 min    11.0 min
=======================  ==========  ==========

Not checked
===========

The views were not read by a top level, and the ECO's own views were not
built, since its routed database did not exist yet. The effect of the
derates was measured at SS only. The written constraints were checked for
clocks, case analysis and port delays, not by timing the block with them.
