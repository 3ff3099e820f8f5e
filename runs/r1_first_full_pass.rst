.. ============================================================================
.. r1_first_full_pass.rst    First run to GDS and the whole sign-off
.. ============================================================================

===================================
R1: first full pass to sign-off
===================================

This run is ``make gds BUILD_DIR=build/r1 THREADS=8`` on the RTL of commit
cce0e4b with the flow of commit 353d6af. It went from synthesis to GDS, and
``signoff run signoff/velella_tex.toml --record`` then ran every check on it
from a separate checkout of commit 6474e88, whose RTL equals cce0e4b's. The
lock comparison had nothing to compare from there and passes in the project's
own checkout. The report excerpt is ``r1_signoff.txt``.

Two stages were not run by make. The first fill attempt stopped with
``DPL-0050 No fillers found for SLVTN``, since only RVT fillers were listed,
and a later make in the same folder started to synthesise the next commit's
RTL before it was stopped. The synthesized netlist was written again from
commit 6474e88 (76,190 cells, as before), and the fill stage, now with
fillers of all three threshold voltages, and the GDS step were run by hand
with the same scripts.

Stages
======

The figures at the end of each stage, at SS on the parasitics of that stage:

=================  ========  ========  =======  ========  =====================
Stage              WNS ps    TNS ns    Hold ps  Overflow  Cells
=================  ========  ========  =======  ========  =====================
Placement          -43.7     -2.2      +7.8     0         80,547
Clock tree         -290.0    -92.2     -103.5   n/a       before repair
Tree repair        -180.8    -61.6     -4.9     n/a       92,531, 9,014 hold
Global route       -350.4    -73.4     -25.7    0         94,369, 1,124 hold
Detailed route     n/a       n/a       n/a      0 DRC     1,053,534 um of wire
Sign-off           -380.4    -59.3     -10.4    n/a       synthesis 76,190
=================  ========  ========  =======  ========  =====================

Placement met the aim of the trial netlist (WNS no worse than about -45 ps)
after the filter change of cce0e4b. The trees' mean register arrival was 529
ps for clk and, after 11 root buffers, 529 ps for ctrl_clk at SS. Stitching
the flops behind one clock gate next to each other halved the hold misses
after the tree against record T01 (4,597 against 10,641). Global route needed
16 extra iterations and 9 minutes 35 seconds to reach no overflow. Detailed
routing took 28 minutes 39 seconds and 16.3 GB and ended with no violation.

Sign-off
========

The run gave SIGNOFF FAIL with 22 checks passed: bench, coverage, mutants,
gate simulation on both netlists, equivalence, the RTL check, crossings,
placement, macros, grid, routing, DRC, LVS, power (96.8 mW), parasitics,
corners, sdc, constrained, exceptions and goals among them. Five failed::

    FAIL  structure    4 of 6 items passed
    FAIL  electrical   6 of 13 items passed
    FAIL  slack        27 of 36 items passed
    FAIL  ir           0 of 2 items passed
    FAIL  clocks       11 of 16 items passed

- Structure listed 10 constant outputs and 4 unread inputs that the interface
  defines (responses always OKAY, 64-byte aligned read addresses, word
  registers). They are now listed with their reasons, and the check passes on
  this layout.
- The worst setup path at SS (-380 ps) runs through a BUFx2 that drives ten
  loads over 80 um, with 522 ps of slew on its output and 1.03 ns at the
  loads. Global route rerouted such nets after its ``repair_design``, and 435
  pins at SS are over the slew limit. A repair stage on the routed database
  is the next step.
- Hold misses are small (-10.4 ps at FF on 24 scan inputs) because the global
  route stage's hold repair is bounded.
- 22 ports reach logic with no buffer of their own. Detailed placement now
  runs ``buffer_ports``, which this run did not have.
- Port registers sit up to 109 ps from the mean clock arrival at SS, against
  45.5 ps. The reset input registers and the L2 fill registers lie on leaves
  far from the mean, and the tree builder knows nothing of ports.
- Static IR drop is 26.9% on VDD and 10.1% on VSS, worst at the metadata and
  tag macros, and 9.5% and 7.4% at the worst standard cells. The grid reaches
  the M1 and M2 rails from the M9 straps through stacks of one cut column
  each, with nothing between M2 and M8. The grid needs straps on the middle
  layers and more cuts per stack.

Every failed item stands in ``signoff/pending`` with its figure.

Own checks
==========

On this run's final database and netlist, ``make check-targets`` passed every
item (utilization, outline, macro orientation, halos, pin edges, supply
layers, signal layers, 848 of 848 reserved M7 tracks blocked, no supply or
signal wire on them, chains, SLVT share 14.9%), and ``make check-scan-flush``
shifted a pattern through all eight chains (14,606 flops) of ``final.v``.
