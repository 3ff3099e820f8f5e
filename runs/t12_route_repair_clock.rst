.. ============================================================================
.. t12_route_repair_clock.rst    Detours, trunk registers and port registers
.. ============================================================================

=====================================================================
T12: detoured nets, trunk registers and port registers after routing
=====================================================================

Run R6 left three classes after its repair after routing: slew on five
pins, three port registers outside their band, and, in the ECO, the same
slew pins again. These trials ran the stage ``route_repair`` on copies of
R6's and R7's databases at four threads, and each result below names the
database that it came from.

1. Slew on the XOR2x2 net
=========================

The five pins all load net ``_020461_``, driven by ``_076095_`` (XOR2x2) at
y = 167.4 um. Its loads stand at y = 115 to 119 um, so its pins span 53.6
um, but its routed wire is 244.2 um long and runs on M5 and M6 as far as
x = 28 um and y = 208 um. The net carries 41.4 fF of wire, and the slew is
200 ps at the driver and 480 ps at the loads at SS. The wire sets the slew,
so it is nearly equal at every corner. Sizing cannot mend it, because the
repair estimates a changed net as a direct route.

R6's repaired layout held many such nets. Measured as the distance by which
a net's wires leave the box of its pins:

==============================  =========
Signal nets beyond their box    Count
==============================  =========
more than 5 um                  943
more than 10 um                 481
more than 20 um                 165
more than 40 um                 17
==============================  =========

Of R6's 600 worst setup paths, 16 cross a net that reaches more than 20
um beyond its pins. The stage now destroys the wires of every routed signal
net that reaches more than ``repair(signal_detour)`` (20 um) beyond its
pins, and routes it again over guides on its pins' box, as it did before
for new nets. On R6's repaired design this took 168 nets, and the five pins
passed.

2. Root and trunk clock nets
============================

The stage also routes again every clock net that reaches more than 20 um
beyond its pins. In R6 these were the root ``clknet_0_clk`` (21.1 um),
the trunk ``clknet_3_6_0_clk_regs`` (35.6 um) and one descriptor leaf net.
The first trial left root and trunk nets as routed. On R6's database
(detailed route 41.4 minutes after one DRT-1231 restart, 0 violations):

::

    Figures repaired  slow setup  -103.8 ps   -18.3 ns  hold   25.4 ps  slew    2
    Figures repaired  fast setup   169.6 ps     0.0 ns  hold    4.6 ps  slew    2

The sign-off's clocks and electrical groups on that layout:

::

    fail slew/func/SS: 2 pins over; worst clkbuf_leaf_55_clk_regs/A 0.3464 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.13793 ns (at most 0.04545), tags_miss_rst_n$_DFF_P_/CLK at 0.5809, mean 0.443; 23 of 676 port registers over

The trunk's 329 um of wire over pins 194 um apart gave its two far leaf
buffers 346 ps of slew and made every register below them late, so R6's
reroute of that trunk had been needed. The root's reroute had not. The
stage now routes a root or trunk net again only where a load on it breaks
the slew limit on the extracted parasitics. It reads that list from the
slew report, and stops if a violation line is not read (seen with a
planted line). On R6's database the list holds ``clknet_3_6_0_clk_regs``
alone.

3. A register on a trunk
========================

R7's routed design (timing-driven placement) has no signal or clock net
more than 20 um beyond its pins and no trunk over the slew limit. Its
sign-off (R7b) failed the clock-pin slew on one pin:

::

    fail slew/func/TT: 109.33 ps (at most 60), tags_miss_rst_n$_DFF_P_/CLK; 1 of 14694 pins over

The tree builder had hung the reset stage ``tags_miss_rst_n`` directly on
the trunk ``clknet_3_2_0_clk_regs``, 100 um from the trunk buffer, beside
six leaf buffers. A port buffer at the west edge drives its scan input,
and it holds the reset of the sector tags' miss logic at the east edge. The
stage now gives every register on a trunk net a BUFx4 beside it. On R7's
``swapped.odb`` the stage added 63 cells and routed in 25.5 minutes with 0
violations:

::

    Figures repaired  slow setup     4.4 ps     0.0 ns  hold   16.9 ps  slew    0
    Figures repaired  fast setup   159.7 ps     0.0 ns  hold    3.0 ps  slew    0
    Clock pin slew repaired      54.2 at u_decoder.u_shift_sector_gate.u_icg_copy_5/CLK

4. Port registers
=================

R7b's sign-off also found four port registers early on the mean:

::

    fail port_skew/func/SS/clk: 0.045672 ns (at most 0.04545), u_l2_port.bank_write_data[141]$_DFF_P_/CLK at 0.3778, mean 0.4235; 4 of 675 port registers over

Port budgets count from the mean register arrival, so an early port
register only wastes budget, but the band is a limit. The stage now finds
the port registers as the project's clock report does (endpoints of the
inputs, startpoints of the outputs), and gives each one that is early by
more than the band less ``repair(port_band_margin)`` (10 ps) a BUFx2 in
front of its clock pin. The margin covers the latency that rerouting its
leaf net moves. A late port register cannot be mended so and is only
named. Hold repair follows in the same step. In run R7c, on R7's routed
database, the step delayed 72 registers that were early by 36.1 to 45.8
ps, 71 of them in ``u_l2_port`` (``bank_write_data`` and ``fill_select``)
and one in ``u_sector_tags``.

5. Not checked
==============

The stage's own figures were read on these trials, and the sign-off's
clocks and electrical groups on the first. No trial ran the ECO on the new
repair. The last change to the stage (``repaired.odb`` removed before the
router loop) came from R7b, whose rerun of the stage found an earlier
``repaired.odb`` and skipped its detailed route; the database that it kept
came from the same inputs and thread count.
