.. ============================================================================
.. t20_b_power_breakdown.rst    Where B's power at the workload goes
.. ============================================================================

==========================================
T20: where B's power at the workload goes
==========================================

Release run R12 signed off B at 91.17 mW at the workload, corner TT,
against 93.5 mW for release 1.1's ECO in the same run. The next revision
of B must reach 86.6 mW in the flow alone, 4.57 mW less. T20 splits R12's figure into the
clock network, the registers' clock pins, data logic by unit, the cells
that the flow added after synthesis, and the macros. It ran no flow stage
and changed no file that the flow reads.

1. Inputs and method
====================

The sign-off's power check of R12 gives every instance's internal,
switching and leakage power in ``power/instances.tsv`` of B's sign-off
folder. Those instances add up to 81.57 mW, and the check adds each macro's
allowance from B's locked limits on top: 1.5 mW for each of the 4 data
banks, 0.3 mW for each of the 4 tag RAMs and 0.6 mW for each of the 4 1R1W
macros, 9.6 mW in all. The check's item in R12's report::

    total: 91.17 mW on the run test=workload, mode func, corner TT

The breakdown is made by ``make VARIANT=b power-breakdown``, which runs
``flow/power_breakdown.tcl`` in one OpenROAD session and then
``flow/power_breakdown.py``. It builds nothing. For R12 it ran at four
threads on R12's build::

    make VARIANT=b power-breakdown THREADS=4 \
      BUILD_DIR=/var/cache/velella-tex/r12-build/velella_tex_b \
      KIT_DIR=/var/cache/velella-tex/r12-build/kit_eco \
      POWER_SIGNOFF=/var/cache/velella-tex/r12-build/signoff/b \
      POWER_OUT=build/power_r12

The session reads R12's ``final.odb``, the updated kit's TT Liberty with
the kit's macro views, the sign-off's TT SPEF and the functional SDC, and
propagates the clocks. It sets the workload's activity on every pin that
the sign-off's activity file names (transition density and duty, 290,831
pins, none unmatched) and writes each instance's power. It then holds every
pin of the 14,119 registers and 12 macros other than the clock pins at zero
density with their duty kept (58,624 pins) and writes each instance's power
again. What a register or macro still draws is the energy of its clock
edges, since the Liberty clock-pin power of ``SDFHx1`` depends on the
state of D, SE, SI and QN but not on their toggling. That is its clock-pin
share, and the rest of its internal power in the sign-off's figures is its
data share. The session's two reports::

    Group                  Internal  Switching    Leakage      Total
    Sequential             7.33e-03   1.20e-03   4.02e-05   8.57e-03  10.5%
    Macro                  4.75e-02   0.00e+00   1.55e-03   4.91e-02  60.2%
    Total                  6.54e-02   1.43e-02   1.72e-03   8.15e-02 100.0%
    Quiet: 58624 register and macro pins held
    Sequential             5.06e-03   0.00e+00   4.02e-05   5.11e-03   6.6%
    Macro                  4.73e-02   0.00e+00   1.55e-03   4.89e-02  62.8%
    Total                  6.30e-02   1.31e-02   1.72e-03   7.78e-02 100.0%

The session's first run is compared with the sign-off below, instance by
instance, in mW.

===============  =======  ========  =======  ==========  =========
Instances        Count    Sign-off  Session  Difference  Differing
===============  =======  ========  =======  ==========  =========
Registers         14,119     8.626    8.574      -0.052        666
Macros                12    49.118   49.062      -0.056         12
Other instances  152,972    23.824   23.824       0.000        560
===============  =======  ========  =======  ==========  =========

The decoder's 512 ``parse_sector`` registers, whose D pins the bank RAMs'
read data drive directly, hold the whole difference of the registers. The
macros differ in the switching of their read-data nets, and the other 560
instances by less than 0.001 mW in all. The sign-off's power folder holds
macro views of its own whose read arcs are combinational. A session that
read those views gave 82.7 mW in all, with the clock group up from 8.62 to
8.86 mW, since the clock network then reached through the read arcs into
the data logic, so the kit's views were kept. Every group below takes its figures from the sign-off's
instances, and only the clock-pin share comes from the session, so the
0.108 mW lands in the registers' data share and in the macros' data pins.

The groups are formed as follows:

- The clock network is traced from the ``clk`` and ``ctrl_clk`` ports
  through buffers and clock gates to the register and macro clock pins.
  Any other load on a clock net stops the script, and none was found. The
  switching power of each clock net sits on its driver and forms the row
  of clock nets.
- A register's clock-pin share and its leakage form the row of register
  clock pins. Its data share and the switching of its output net go to
  its unit.
- A synthesized logic cell is one that ``unbuffered.v`` holds, the netlist
  after the synthesis buffers were removed. It goes to the unit of every
  register, clock-gate enable and macro pin that its outputs reach through
  logic and buffers. The unit is the first part of the instance name
  (``u_decoder`` and so on), ``top level`` for the twelve reset registers
  of the top module, ``g_bank`` for the bank RAMs and ``ports`` for the
  outputs. A cell that reaches more than one unit stands in a row of its
  own.
- Any other standard cell was added by the flow, and goes to the first
  stage database that holds it (``floorplan.odb`` to ``final.odb``).

2. Breakdown
============

The groups below add up to the sign-off's 91.17 mW, and to its internal,
switching and leakage figures, within 0.01 mW. Cells are those placed and
routed as B's table counts them, taps, fill and macros excluded (74,870),
plus the 12 macros. A unit's row holds its synthesized logic cells and the
data share of its registers, whose cells are counted in the register row.

=============================  ======  ========  =========  =======  ======
Group                          Cells   Internal  Switching  Leakage  Total
=============================  ======  ========  =========  =======  ======
Tree buffers                    3,015     4.217      0.000    0.017   4.234
Clock gates                       786     0.460      0.000    0.000   0.460
Clock nets                                0.000      3.927    0.000   3.927
Register clock pins            14,119     5.065      0.000    0.040   5.105
Data logic, u_addr_gen          5,436     0.539      0.412    0.014   0.965
Data logic, u_meta_cache        6,690     0.407      0.266    0.010   0.684
Data logic, u_sector_tags       5,200     0.409      0.162    0.009   0.579
Data logic, u_pending_fifo        965     0.134      0.110    0.002   0.246
Data logic, u_l2_port             774     0.220      0.218    0.000   0.439
Data logic, u_decoder          14,532     3.210      2.678    0.006   5.893
Data logic, u_filter            4,774     0.648      0.591    0.022   1.261
Data logic, u_result_queue      1,140     0.179      0.052    0.002   0.233
Data logic, u_regfile           2,867     0.000      0.000    0.001   0.001
Data logic, u_core_ctrl            30     0.002      0.001    0.000   0.002
Data logic, top level                     0.000      0.000    0.000   0.000
Data logic, g_bank                202     0.018      0.129    0.000   0.147
Data logic, ports                 149     0.002      0.011    0.000   0.013
Data logic, several units       3,927     0.600      0.698    0.016   1.315
Added at floorplan                283     0.000      0.000    0.000   0.000
Added at global placement       6,530     1.423      4.701    0.027   6.151
Added at detailed placement     1,042     0.199      0.144    0.001   0.344
Added at clock tree                69     0.064      0.096    0.000   0.160
Added at tree repair and hold   1,913     0.123      0.088    0.001   0.212
Added at global route             381     0.033      0.029    0.001   0.062
Added at repair after routing      46     0.005      0.010    0.000   0.015
Macro clock pins                   12    47.349      0.000    0.000  47.349
Macro data pins and leakage               0.166      0.056    1.547   1.769
Macro allowances                          0.000      0.000    0.000   9.600
Total                          74,882    65.471     14.379    1.717  91.167
=============================  ======  ========  =========  =======  ======

The script's own line under the table::

    Groups add up to the sign-off's 91.17 mW within 0.01 mW in every column; cells 74,870 placed and routed, taps, fill and macros excluded, and 12 macros.

The macros draw 58.72 mW, 64% of the total, and 47.35 mW of it is their
clock pins. The clock network draws 8.62 mW and the registers' clock pins
5.11 mW. Data logic in all units draws 11.78 mW, and the cells that the
flow added outside the clock network 6.94 mW, nearly all of it at global
placement. Leakage is 1.72 mW, of which the macros hold 1.55 mW, so the
standard cells leak only 0.17 mW.

3. Clock network
================

The clock network is split below into the trunk, from the ports to the
gates and the free registers, and the trees under the gates. The power of
each clock net is split by capacitance. Its whole capacitance follows from
its switching power, its driver's output density and the 0.7 V supply. The
Liberty capacitance of its load pins is taken from that, and the rest is
wire.

===========  ==========================================  ============  ==========  =============================  ==========================  ==========
Part         Buffers                                     Buffer power  Gate power  Nets, register and macro pins  Nets, gate and buffer pins  Nets, wire
===========  ==========================================  ============  ==========  =============================  ==========================  ==========
Trunk        173 BUFx8, 102 BUFx12, 10 BUFx4, 2 BUFx16f         1.352       0.000                          0.507                       1.031       0.719
Under gates  2692 BUFx12, 36 BUFx2                              2.883       0.460                          0.730                       0.307       0.632
===========  ==========================================  ============  ==========  =============================  ==========================  ==========

Of the 786 clock gates, 506 come from synthesis and 280 are the copies
that the tree stage made. The tree stage then gave nearly every gate its
own tree of BUFx12, three for up to 28 registers and five above, as the
table below counts them.

=============  =====  =========  ==========================
Buffers below  Gates  Registers  Most common register count
=============  =====  =========  ==========================
0                  8          1                           1
3                599  2 to 28                             8
5                178  29 to 38                           30
41                 1         36                          36
=============  =====  =========  ==========================

385 of the gates with three BUFx12 drive exactly 8 registers. The gate
with 41 buffers is ``u_l2_port.u_fill_gate.u_icg_copy_6``, with five BUFx12
and the 36 BUFx2 by which the tree stage delays the port registers (review
case R25). The 2,728 buffers under the gates draw 2.88 mW, more than the
0.73 mW of the register pins that they drive.

4. Data logic by unit
=====================

The units' data power is listed below with their registers, whose clock
pins are given for comparison.

==============  =========  ===========  =====  =============  ==========  ===================
Unit            Registers  Logic cells  Logic  Register data  Data total  Register clock pins
==============  =========  ===========  =====  =============  ==========  ===================
u_addr_gen            966        5,436  0.762          0.203       0.965                0.446
u_meta_cache        3,129        6,690  0.358          0.326       0.684                0.664
u_sector_tags       4,383        5,200  0.208          0.372       0.579                1.141
u_pending_fifo        258          965  0.122          0.124       0.246                0.187
u_l2_port             389          774  0.011          0.427       0.439                0.388
u_decoder           2,421       14,532  4.191          1.702       5.893                1.851
u_filter              230        4,774  1.071          0.190       1.261                0.266
u_result_queue        733        1,140  0.057          0.176       0.233                0.063
u_regfile           1,592        2,867  0.001          0.000       0.001                0.036
u_core_ctrl             6           30  0.002          0.000       0.002                0.008
top level              12            0  0.000          0.000       0.000                0.016
g_bank                  0          202  0.147          0.000       0.147                0.000
ports                   0          149  0.013          0.000       0.013                0.000
several units           0        3,927  1.315          0.000       1.315                0.000
==============  =========  ===========  =====  =============  ==========  ===================

The decoder draws half of all data power, 5.89 mW. The register file
draws 0.001 mW, since the workload's AXI4-Lite writes are valid in 0.3%
of its time. The cells that feed several units are listed
below by the units that they reach.

=================================================  =====  =====
Units fed                                          Cells  Power
=================================================  =====  =====
u_filter and u_result_queue                        2,154  0.870
g_bank and u_meta_cache                              128  0.280
u_meta_cache and u_sector_tags                       344  0.061
g_bank and u_sector_tags                             845  0.045
u_pending_fifo and u_sector_tags                     170  0.019
u_meta_cache and u_pending_fifo and u_sector_tags    196  0.012
g_bank and u_l2_port and u_pending_fifo               26  0.012
Other sets, each under 0.005 mW                       64  0.016
=================================================  =====  =====

5. Cells added after synthesis
==============================

The cells that the flow added outside the clock network are listed below
by the stage whose database first holds them and by their name.

================================  =====  ========  =========  =======  =====
Stage and names                   Cells  Internal  Switching  Leakage  Total
================================  =====  ========  =========  =======  =====
Floorplan, tie cells                283     0.000      0.000    0.000  0.000
Global placement, load_slew*         33     0.000      0.000    0.000  0.000
Global placement, place*          6,482     1.418      4.691    0.027  6.136
Global placement, wire*              15     0.004      0.010    0.000  0.014
Detailed placement, clone*            6     0.008      0.002    0.000  0.010
Detailed placement, input*          440     0.141      0.081    0.000  0.222
Detailed placement, load_slew*      202     0.001      0.002    0.000  0.003
Detailed placement, output*         163     0.018      0.028    0.000  0.047
Detailed placement, rebuffer*        96     0.025      0.024    0.000  0.050
Detailed placement, wire*           135     0.005      0.007    0.000  0.013
Clock tree, load_slew*               30     0.037      0.050    0.000  0.088
Clock tree, wire*                    39     0.027      0.046    0.000  0.073
Tree repair and hold, clone*         18     0.022      0.006    0.001  0.028
Tree repair and hold, hold*       1,819     0.080      0.073    0.000  0.153
Tree repair and hold, rebuffer*      76     0.022      0.009    0.000  0.031
Global route, clone*                  6     0.002      0.003    0.000  0.005
Global route, hold*                 211     0.010      0.012    0.000  0.022
Global route, load_slew*             16     0.000      0.000    0.000  0.000
Global route, rebuffer*             127     0.021      0.013    0.000  0.035
Global route, wire*                  21     0.000      0.000    0.000  0.001
Repair after routing, hold*          28     0.001      0.002    0.000  0.002
Repair after routing, load_slew*      6     0.002      0.003    0.000  0.004
Repair after routing, wire*          12     0.002      0.006    0.000  0.008
================================  =====  ========  =========  =======  =====

The timing-driven global placement's 6,482 ``place`` buffers draw 6.14 mW,
about as much as the decoder's data logic. 4.69 mW of that is the
switching of the nets that they drive, which would fall on whatever drove
those nets without them, and their own internal power and leakage are
1.45 mW. The 2,058 hold cells (``hold*``), 2,057 of them the kit's delay
cells, draw 0.18 mW in all. The 603 port buffers of detailed placement
stay, since the sign-off wants a buffer at every port that switches. The
283 tie cells that the floorplan added draw nothing.

6. Macros
=========

Each macro clock pin draws 1.345 pJ from its Liberty view at every edge,
whatever its enable, which is 2.96 mW at 1.1 GHz. The data banks and tag
RAMs have one clock pin and the 1R1W macros two, so the four 1R1W macros
draw 23.67 mW of the 47.35 mW. The clock pins are listed below with the
share of the workload's cycles in which their enable is high. The two
clock pins of a 1R1W macro share its clock power equally, as both carry the
same Liberty energy and the same activity.

=======================  ====  ======  ==============  ===============  ===================
Macro and pin            Pins  Enable  Enable high     Clock-pin power  With the enable low
=======================  ====  ======  ==============  ===============  ===================
fakeram7_64x28 clk          4  ce_in   48.2% to 48.5%           11.837                6.113
fakeram_256x128 clk         4  ce_in            48.8%           11.837                6.059
fakeregfile_128x64 rclk     2  ren_in            0.6%            5.919                5.882
fakeregfile_128x64 wclk     2  wen_in           48.2%            5.919                3.067
fakeregfile_64x64 rclk      2  ren_in           48.8%            5.919                3.032
fakeregfile_64x64 wclk      2  wen_in            0.1%            5.919                5.914
=======================  ====  ======  ==============  ===============  ===================

The macros' power rests on their typical-only views and on the
specification's allowances, so these figures are estimates.

7. What the flow can move and what only the RTL can
===================================================

The shares below are grouped by what can change them. The rows overlap the
groups of section 2 and do not add up.

========  =================================================================  ======
Moved by  Share                                                              Power
========  =================================================================  ======
Flow      Tree buffers                                                        4.234
Flow      Clock nets, gate and buffer pins and wire                           2.689
Flow      Global placement's buffers, internal and leakage                    1.450
Flow      Global placement's buffers, switching                               4.701
Flow      Cells added from detailed placement on                              0.795
Flow      Synthesized logic                                                   8.257
Flow      Standard-cell leakage                                               0.170
RTL       Macro clock pins with the enable low                               30.068
RTL       Register clock pins on edges that change nothing, free registers    1.463
RTL       Register clock pins on edges that change nothing, gated registers   2.339
RTL       Clock nets, register and macro clock pins                           1.237
Neither   Macro clock pins with the enable high                              17.281
Neither   Macro data pins and leakage                                         1.769
Neither   Macro allowances                                                    9.600
========  =================================================================  ======

The flow can move the tree, its buffers' sizes and how many registers each
leaf drives, the buffers of placement and repair, the hold cells, and the
sizes and Vt of the synthesized logic. The largest of these is the tree
under the gates (2.88 mW of BUFx12, 0.31 mW of their input pins and
0.63 mW of wire), then the trunk (1.35 mW of buffers and 1.75 mW of gate
and buffer pins and wire), and the internal power of the placement buffers
(1.45 mW). Their switching power moves only as far as wire and pin loads
go with them. Vt has little to give, since the standard cells leak
0.17 mW in all.

The registers' clock pins are listed below by clock, unit and whether a
gate stands above them, with the part of their power spent on edges at
which their output does not change.

=================  ==============  =========  ===============  ============================
Clock              Unit            Registers  Clock-pin power  On edges that change nothing
=================  ==============  =========  ===============  ============================
Free on clk        u_addr_gen             27            0.036                         0.019
Free on clk        u_meta_cache          241            0.333                         0.330
Free on clk        u_sector_tags         708            0.974                         0.964
Free on clk        u_pending_fifo         41            0.053                         0.041
Free on clk        u_l2_port              18            0.025                         0.025
Free on clk        u_decoder              10            0.013                         0.008
Free on clk        u_filter                1            0.001                         0.001
Free on clk        u_result_queue         13            0.018                         0.017
Free on clk        u_core_ctrl             6            0.008                         0.008
Free on clk        top level              11            0.015                         0.015
Free on ctrl_clk   u_regfile              48            0.033                         0.033
Free on ctrl_clk   top level               1            0.001                         0.001
Gated on clk       u_addr_gen            939            0.410                         0.342
Gated on clk       u_meta_cache        2,888            0.331                         0.253
Gated on clk       u_sector_tags       3,675            0.167                         0.136
Gated on clk       u_pending_fifo        217            0.134                         0.082
Gated on clk       u_l2_port             371            0.363                         0.194
Gated on clk       u_decoder           2,411            1.837                         1.130
Gated on clk       u_filter              229            0.265                         0.174
Gated on clk       u_result_queue        720            0.045                         0.025
Gated on ctrl_clk  u_regfile           1,544            0.003                         0.003
Total                                 14,119            5.065                         3.802
=================  ==============  =========  ===============  ============================

The following shares only the RTL can move. B's RTL is frozen, so they
are items for a later RTL job, each with its figure from R12:

1. The 16 macro clock pins are clocked in every cycle and draw 47.35 mW. 30.07 mW
   of it falls in cycles in which the pin's enable is low: 5.91 mW on the
   metadata RAMs' write clocks (enable high in 0.1% of cycles), 5.88 mW
   on the pending FIFO's read clocks (0.6%), 6.11 mW on the tag RAMs,
   6.06 mW on the data banks, 3.07 mW on the FIFO's write clocks and
   3.03 mW on the metadata read clocks.
2. 1,125 registers have no clock gate, 1,076 on ``clk`` and 49 on
   ``ctrl_clk``. Their clock pins draw 1.51 mW, 1.46 mW of it on edges at
   which their output does not change: 708 registers of ``u_sector_tags``
   with 0.96 mW and 241 of ``u_meta_cache`` with 0.33 mW. The trunk that
   clocks them is counted in section 3.
3. Gated registers whose gate is open on edges at which they hold draw
   2.34 mW there: ``u_decoder`` 1.13 mW of its 1.84 mW, ``u_addr_gen``
   0.34 mW, ``u_meta_cache`` 0.25 mW, ``u_l2_port`` 0.19 mW and
   ``u_filter`` 0.17 mW.
4. The register and macro clock pins load the clock nets with 1.24 mW of
   switching, which falls only with fewer clocked pins or fewer edges.

The share on edges that change nothing is each register's clock-pin power
times the fraction of its clock edges at which its output does not toggle,
from the workload's densities. A gate that the RTL adds has a cost of its
own, which is not taken off, so items 2 and 3 are upper bounds.

8. Checks, and what was not checked
===================================

``flow/power_breakdown.py`` stops with a message on a missing file, a line
that it cannot parse (wrong field count, a field that is not a number, an
activity data line of another form), a clock-net load that is not a
buffer, gate, register or macro clock pin, a combinational loop, a register
without a clock, an added cell in no stage database, a clock-pin share
above the sign-off's internal power, an instance other than a register or
macro whose power changed between the two runs, a session total more than
0.2 mW from the sign-off's, and groups that miss the sign-off's internal,
switching, leakage or total power by more than 0.01 mW. It was run three
times on bad copies of its inputs in ``build/power_selftest``, and failed
each time:

- with a copy of ``report.json`` whose ``power_mw`` was raised by 0.02 mW::

      power_breakdown: groups give 91.1672 mW of total power, the sign-off 91.1872 mW

- with a copy of ``power_quiet.tsv`` whose line 1000 lost its last field::

      power_breakdown: build/power_selftest/session/power_quiet.tsv:1000: 4 fields, expected 5

- with ``pins.tsv`` left out of the session folder::

      power_breakdown: build/power_selftest/session/pins.tsv does not exist

The split of the clock nets by capacitance rests on the Liberty pin
capacitances and on the switching formula, not on the SPEF's own net
capacitances, which were not read. The sign-off's power leaves out glitch
power, as its note says, and so does this breakdown. No change was built,
so no saving above has been measured.
