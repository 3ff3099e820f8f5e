.. ============================================================================
.. integration.rst    Velella-TEX notes for the GPU top level
.. ============================================================================

=============================================
Velella-TEX texture unit: integration notes
=============================================

1. Design
=========

Velella-TEX is the texture unit of one shader core, and the GPU carries 24
copies of it. Each copy is one flat hard block on ASAP7 with 12 SRAM macros
inside, closed at 1.1 GHz at the SS corner (0.63 V, 100 C). The chip supplies
two clocks, two resets, the bumps that feed the block's power grid, and the
wiring to the shader core, the L2 crossbar and the control bus. The ports,
registers and transfer rules are given in the interface document (Velella-TEX
texture unit: interface).

The number of decoder lanes, 4 or 8, is chosen after the first synthesis. At
4 lanes the block takes one request every second cycle (interface, section 6).

Derivative B is the same block at its ports in a smaller outline, built on
the updated kit. Its hand-off is given in section 9.

1.1 Outline and layers
----------------------

The main physical figures are listed below. Figures that are not yet known
name the run that gives them.

=============================  ===============================================
Item                           Value
=============================  ===============================================
Outline                        Rectangle 1.3 times as tall as it is wide
Core, first estimate           About 146 um x 190 um, at 53% utilization
Die size                       Given by the floorplan run
Standard cells                 About 50,000 planned, count given by synthesis
SRAM macros                    4 data banks, 4 tag macros, 4 1R1W macros
Signal layers                  M1 to M7
Power layers                   M8 and M9
Chip wiring over the block     Every third M7 track
=============================  ===============================================

The block keeps every third M7 track free of its own wiring, for the chip's
routes over the block. M8 and M9 carry the block's power grid, so the chip
routes no signal over the block on them. The outline is fixed from the frozen
design on, and the ECO keeps it.

2. Clocks
=========

The block has two clock pins, both driven by the chip's clock generator. They
are listed below.

=============  ===========================  ===================================
Pin            Mode ``func``                Mode ``shift``
=============  ===========================  ===================================
``clk``        1.1 GHz, 909 ps              100 MHz scan clock
``ctrl_clk``   550 MHz, ``clk`` divided     100 MHz scan clock, in phase with
               by two                       the one on ``clk``
=============  ===========================  ===================================

``ctrl_clk`` is divided from ``clk`` in the chip's clock generator. Its rising
edges coincide with every second rising edge of ``clk`` at the block's pins,
and the block times every path between the two clocks as synchronous, without
a synchronizer. The chip must keep the skew between the rising edges at the
two pins within 10 ps at every corner, in both modes. The skew is measured at
the pins, so the chip's own clock distribution up to the pins counts in it.

The block's constraints add these 10 ps to the uncertainty of every path
between the two clocks, which gives 37 ps for setup and 18 ps for hold,
against 27 ps and 8 ps within one clock. Both clocks are timed with a 50%
duty cycle. The insertion delay of each clock tree is given by the clock tree
run and is part of the timing model.

The AXI4-Lite ports are timed against ``ctrl_clk`` at the block's pin, so the
AXI4-Lite master runs on ``ctrl_clk`` or on a clock whose rising edges
coincide with it.

3. Resets
=========

``rst_n`` resets the core and ``ctrl_rst_n`` the register file. Both are
synchronous and active low, and both come from the chip's reset controller,
each synchronous to its own clock and within the input budget of the interface
document, section 2.2. Each is registered once at its pin. Both clocks must
run while either reset is held.

The reset cases and what the chip must ensure in each are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 40

   * - Case
     - Pins
     - Minimum length
     - The chip ensures
   * - Power-on reset
     - ``rst_n`` and ``ctrl_rst_n`` low together
     - 2 ``ctrl_clk`` cycles with both low
     - The L2 port is idle, with no read outstanding and no fill sent for a
       read made before the reset. The AXI4-Lite master is in reset.
   * - Core reset
     - ``rst_n`` alone
     - 2 ``clk`` cycles
     - The L2 keeps running and returns the fill of every read that it took
       before the reset. The shader core expects no result for a request that
       has not returned one.
   * - Control reset
     - ``ctrl_rst_n`` alone
     - 2 ``ctrl_clk`` cycles
     - The AXI4-Lite master is reset with it. Software commits the
       descriptors again afterwards, because they return to disabled.

Any cycle in which both registered resets are low clears the block's count of
outstanding L2 reads. The two resets can therefore overlap only when the L2
port is idle. While L2 traffic is in flight, a reset controller that asserts
them at different times releases one before it asserts the other. At a
power-on reset they can be released in either order.

If the L2 is reset and discards the block's outstanding reads, the block must
be given both resets together with it. After a reset of ``rst_n`` alone the
block makes no new read until every fill of its earlier reads has arrived, so
an L2 that loses those reads stops the block.

4. Pins
=======

The pins are placed on three edges by interface. They are listed below.

=========  ==================  =========================================  ======
Edge       Interface           Ports                                      Pins
=========  ==================  =========================================  ======
West       Shader core         ``sh_*``                                   188
East       L2                  ``l2_*``                                   316
South      Control             ``axi_*``                                  98
South      Clocks and resets   ``clk``, ``ctrl_clk``, ``rst_n``,          4
                               ``ctrl_rst_n``
South      Scan                ``scan_en``, ``scan_in``, ``scan_out``     17
=========  ==================  =========================================  ======

The flow places pins on M4 along the west and east edges and on M5 along the
south edge. The floorplan stage gives every pin a first position on its
edge. Global placement then places the cells once without the pins, places
every pin again along its edge from the positions of the cells that it
connects, and places the cells again with the pins in their new
positions. The positions from global placement are final. The LEF abstract
holds them, and the ECO does not move them.

The port budgets of the interface document, section 2.2, split each cycle
between the block and the logic outside it. The L2 gets the larger share
because its crossbar is far. The block's constraints drive every input with a
``BUFx2_ASAP7_75t_R`` and load every output with 5 fF. The chip times its side
of each port with the Liberty model of the block.

4.1 Inputs to clock-gate enables
--------------------------------

Some inputs reach the enable of a clock gate as well as registers. The
gate's clock pin sees the edge before the registers that the gate feeds,
while the input's budget counts from the registers' mean arrival, so such a
path has less setup slack inside the block than the budget suggests. The
block keeps hold delay off these paths, and the chip must not take the
remaining slack from the input's budget. The inputs whose worst path at a
gate enable starts at the pin are listed below, with that path's slack in
the sign-offs of run R11 (setup at SS, hold at FF, mode ``func``). An
entry of n/a means that no gate enable has its worst path of that check
from the input.

=================  =================  =================  =================  =================
Input              Setup, frozen      Setup, ECO         Hold, frozen       Hold, ECO
=================  =================  =================  =================  =================
``sh_rsp_ready``   +23.5 ps           +18.2 ps           +85.7 ps           +86.1 ps
``l2_rd_ready``    +29.0 ps           +24.0 ps           +80.0 ps           +81.6 ps
``sh_req_valid``   +37.3 ps           +31.2 ps           n/a                n/a
``axi_awvalid``    +410.7 ps          +415.4 ps          n/a                n/a
``axi_awaddr[4]``  +453.7 ps          +443.6 ps          +99.0 ps           +101.4 ps
``axi_arvalid``    +737.7 ps          +733.4 ps          +72.0 ps           +73.5 ps
``axi_awaddr[3]``  n/a                n/a                +96.5 ps           +99.6 ps
``axi_awaddr[5]``  n/a                n/a                +97.5 ps           +98.5 ps
``axi_awaddr[6]``  n/a                n/a                +112.1 ps          +107.1 ps
``axi_awaddr[7]``  n/a                n/a                +91.4 ps           +94.6 ps
=================  =================  =================  =================  =================

``sh_rsp_ready`` reaches the gates of the result queue's entries,
``l2_rd_ready`` the L2 port's output gate, ``sh_req_valid`` the address
generator's request gates, and the AXI4-Lite inputs the register file's
descriptor and read gates. In runs R7c and R8 the first was the worst path
of the block, at +3.4 ps and +4.0 ps of setup.

5. Power
========

5.1 Grid and bumps
------------------

The block's grid runs on M8 and M9 above the standard-cell rails, with via
stacks down to the rails and to the macros' M4 pins. It is fed at the chip's
bumps, which land on the block's M9 straps in a regular array with one VDD
bump and one VSS bump in each tile of 50 um x 50 um. The coordinates below
count from the die's lower left corner and hold for the die of 163.080 um x
211.950 um of run R3. They are the only feed points of the block's IR-drop
analysis, and every copy of the block is placed so that the chip's bump
array lands on them. The bump array is listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 10 18 31 31

   * - Net
     - Layer
     - Pitch (um)
     - First bump, x and y (um)
     - Number of bumps
   * - VDD
     - M9
     - 50 x 50
     - 45.6, 25.0
     - 3 x 4
   * - VSS
     - M9
     - 50 x 50
     - 51.9, 50.0
     - 3 x 4

Derivative B's die of 155.844 um x 202.500 um is smaller, and at the
offsets above only 2 x 3 of its VSS bumps would lie wholly on it. B's VSS
bumps therefore start one strap pitch west and 6 um south of 1.1's, so its
VSS bumps are not where 1.1's pattern puts them relative to its VDD bumps,
and the chip's bump map must carry B's own VSS pattern under each copy of
B's release 1.2 views, whose bump array is listed below. B's flow now puts
B on the chip's one pattern with M8 bars over the narrow macros, and the
committed views of run B12 lie on it (records T18 and T21, section 9.3).

.. list-table::
   :header-rows: 1
   :widths: 10 10 18 31 31

   * - Net
     - Layer
     - Pitch (um)
     - First bump, x and y (um)
     - Number of bumps
   * - VDD
     - M9
     - 50 x 50
     - 45.6, 25.0
     - 3 x 4
   * - VSS
     - M9
     - 50 x 50
     - 45.564, 44.0
     - 3 x 4

5.2 IR-drop budget
------------------

Static IR drop is limited to 3% of the supply on each rail, VDD and VSS. In
the chip the drops of the levels add. The drop from the supply to the bumps is
the chip's share, and the drop from the bumps to any cell or macro pin is the
block's. The bumps land directly on the block's M9, so no chip-level grid lies
between a bump and the block. The block's own budget is therefore the full 3%
per rail, measured from the bumps, and the chip budgets its share up to the
bumps on top of it. The split is listed below.

=========  ==========================  ====================================
Level      Path                        Budget per rail
=========  ==========================  ====================================
Chip       Supply to the bumps         Set by the GPU top level
Block      Bumps to cell and macro     3% of the supply
           pins
=========  ==========================  ====================================

5.3 IR feed assumption
----------------------

The block's static IR analysis feeds each rail only at its bumps, each at the
nominal supply, and not over the whole top layer of the grid. The current
drawn is the block's power from the sign-off power run on the testbench's
workload, with the SRAM macro powers listed below added. The drop on each rail
is given by the sign-off run.

=========================  =====  ============  ==========
Macro                      Count  Power each    Total
=========================  =====  ============  ==========
Data bank, 256x128         4      1.5 mW        6.0 mW
Tag macro, 64x28           4      0.3 mW        1.2 mW
Metadata, 64x64 1R1W       2      0.6 mW        1.2 mW
Pending FIFO, 128x64 1R1W  2      0.6 mW        1.2 mW
All macros                 12                   9.6 mW
=========================  =====  ============  ==========

6. Scan
=======

The block is full scan with muxed-D scan flip-flops, inserted after the
floorplan and stitched after global placement, in 8 chains that each stay
within one clock domain. In mode ``shift`` the chip drives both clock pins at
100 MHz in phase, within the same 10 ps skew, and holds ``scan_en`` at 1 while
the chains shift. Every clock gate is then open through its test enable. In
functional mode the chip holds ``scan_en`` at 0. The chains are listed below.

==========  ===============  ================  ============  =================================
Chain       Input            Output            Clock         Length
==========  ===============  ================  ============  =================================
0 to 6      ``scan_in[c]``   ``scan_out[c]``   ``clk``       Given by the scan stitch run
7           ``scan_in[7]``   ``scan_out[7]``   ``ctrl_clk``  Given by the scan stitch run
==========  ===============  ================  ============  =================================

Each scan input and output has 40% of the 10 ns shift period outside the
block. ``scan_en`` changes between shift and capture cycles, so the ECO's and
B's mode ``shift`` times it like the scan inputs, against the rising edge of
``clk`` at the block's registers (the edge at the pin plus the tree's mean
insertion delay). The chip must change ``scan_en`` within 4 ns after that
edge and not before it, so that it is stable for at least 6 ns before the
next shift or capture edge of either clock. The frozen design's constraints
hold ``scan_en`` at 1 in mode ``shift`` and do not time it.

After shifting, the block is given both resets before functional use.

7. Hand-off
===========

The GPU top-level owner receives the views below. They are built for the
frozen design and for the ECO that takes the kit update (section 8), and the
chip uses the ECO's. Both sets hold the same files, written by the same
scripts from their own routed database.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - View
     - Contents
     - Corners or modes
   * - GDS
     - Layout of the block with its macros
     -
   * - LEF abstract
     - Outline, pins with their layers and positions, obstructions
     -
   * - Liberty
     - Timing model of the block in mode ``func``
     - SS and FF
   * - Netlist
     - Verilog netlist, scan stitched, without physical-only cells
     -
   * - SPEF
     - Parasitics of every routed signal net
     - SS and FF, from one extraction
   * - SDC
     - The block's constraints after the clock tree
     - ``func`` and ``shift``

Timing and area are handed over for the frozen design and for the ECO. The
figures are listed below with the run that gives each of them, and the
project's run records keep them.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Frozen design
     - ECO on the updated kit
   * - Setup WNS and TNS at SS
     - Frozen design's sign-off run
     - ECO's sign-off run
   * - Hold WNS at SS and FF
     - Frozen design's sign-off run
     - ECO's sign-off run
   * - Setup and hold between ``clk`` and ``ctrl_clk`` at FF
     - Frozen design's sign-off run
     - ECO's sign-off run
   * - Standard cells and cell area
     - Frozen design's sign-off run
     - ECO's sign-off run
   * - SLVT share of cells
     - Frozen design's sign-off run
     - ECO's sign-off run
   * - Banned cells
     - Synthesis runs, counted from the first
     - ECO netlist check, which requires none
   * - Die area
     - Floorplan run
     - Equal to the frozen design's, outline fixed
   * - Static IR drop on VDD and VSS
     - Frozen design's sign-off run
     - ECO's sign-off run
   * - Power at the workload
     - Frozen design's sign-off run
     - ECO's sign-off run

7.1 View files
--------------

``make views`` writes the frozen design's views from its final database into
the folder ``views`` of its build directory. ``make views-eco`` writes the
ECO's from the ECO's routed database (``final.odb``, ``final.v`` and
``final.def`` of the ECO's build directory) into that directory's ``views``.
The target stops with a message if that database is missing, and never starts
the ECO itself. Each timing model, each mode's constraints and the extraction
run in an OpenROAD session of their own, and a change of the database or of
the view scripts rebuilds the views of that database. The files are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - File
     - Content
     - How made
   * - ``velella_tex.gds``
     - Layout of the block with its macros
     - Frozen design: copy of the GDS that the flow streams from the final
       DEF. ECO: streamed from the ECO's DEF by the same command
   * - ``velella_tex.lef``
     - Outline, signal pins on M4 and M5, supply pins on M8 and M9,
       obstructions on M1 to M9 over the whole block except the reserved M7
       tracks
     - ``write_abstract_lef`` with every occupied layer covered, then the M7
       obstruction cut back at each reserved track
   * - ``velella_tex_slow.lib``, ``velella_tex_fast.lib``
     - Timing model of mode ``func`` at SS and at FF
     - ``write_timing_model`` with one corner loaded, on the extracted
       parasitics with propagated clocks, from a copy of the ``func``
       constraints without ``set_driving_cell`` and ``set_load``
   * - ``velella_tex.v``
     - Verilog netlist, scan stitched, without fill, decap or tap cells
     - Copy of the netlist written with the final database
   * - ``velella_tex_func_slow.spef``, ``velella_tex_func_fast.spef``
     - Parasitics of every routed signal net
     - One extraction, held in both files because the kit has one set of
       extraction rules
   * - ``velella_tex_func.sdc``, ``velella_tex_shift.sdc``
     - Constraints of each mode, with propagated clocks
     - ``write_sdc`` after the mode's constraints are read on the routed
       block with the parasitics of both corners

The abstract has 623 signal pins and a VDD and a VSS pin. The supply pins are
the full-height M9 straps, 25 of VDD and 26 of VSS as the view checks of
runs R11, R12 and R13 count them, with the ends of the M8
straps at the west and east edges of the die. Each reserved M7 track is open
over 96 nm, from the edge of the block's wire on the next track to its left
to that on the next track to its right, so a chip wire of minimum width on
the reserved track keeps the minimum spacing of 32 nm to the obstruction.

The port delays in the written constraints refer to a named register clock
pin, the one nearest the mean clock arrival at both corners, so the files are
read without any helper script. The block's sign-off chooses that pin at each
corner alone, so its reference pin can differ from the one in these files.

7.2 Timing models
-----------------

Each model holds, for every input, the setup and hold constraint against its
clock pin, for every output the clock-to-output delay as a table over the
load at the pin (2.9 fF to 184 fF), and for each clock pin the earliest and
latest insertion delay to a register. Inputs that no register reads (the
byte address bits of AXI4-Lite) and constant outputs have no arc.

The models leave out the following, which the top level must supply:

- Derates. ``write_timing_model`` applies none of the constraints' derates,
  neither the 5% on-chip variation nor the 10% on the SRAM macros: a model
  written with them and one written without were equal. The top level applies
  its own. On run R5b's database at SS, the block's 5% derates moved the flat
  figures of six outputs and five inputs by 26 ps to 38 ps on
  clock-to-output, 24 ps to 33 ps on input setup and 25 ps to 30 ps on input
  hold, each towards failure. A derate of a negative setup constraint moves
  it the wrong way, so the top level adds these as margins rather than
  derating the constraint arcs.
- Input drivers and loads. The arcs carry no assumed driver, and the
  clock-to-output tables take the chip's own load.
- Clock uncertainty and port budgets. They stay in the block's constraints.
- The earliest clock-to-output. Each table is the latest path to the output.
  The earliest path to ``axi_rvalid`` takes 549 ps against 749 ps at SS, and
  309 ps against 409 ps at FF, so hold at the chip's registers behind the
  block's outputs must be timed flat, with the netlist and the SPEF.
- Mode ``shift``. Scan shift is timed with the block's ``shift``
  constraints.

Each model is compared with flat timing of the block at its own corner, on
the same parasitics and constraints without derates, every time the views are
built. The comparison covers the clock-to-output of every output at 5 fF,
setup and hold at one input of each interface and at the inputs with the
largest constraints, and the insertion delays. The results on run R5b's
database are listed below.

===========================================  =================  =================
Figure, model against flat                   SS                 FF
===========================================  =================  =================
Clock to output, 163 outputs                 6.9 to 10.1 ps     3.2 to 4.5 ps
                                             later              later
Setup and hold, 10 inputs                    equal              equal
Insertion, earliest and latest register      equal              equal
``sh_rsp_valid`` clock to output, flat       666 ps             392 ps
``sh_req_valid`` setup and hold              -45 ps, 269 ps     -75 ps, 186 ps
``clk`` insertion                            314 ps to 502 ps   203 ps to 305 ps
===========================================  =================  =================

The clock-to-output tables are built from the output driver's own table, and
depart from the flat path by up to 10 ps either way: later on run R5b's
database, and 0.4 ps to 3.6 ps earlier at SS on the same database read with
the updated kit. The FF model's clock-to-output is its own: with both corners
loaded in one session, the fast model would take the slow corner's.

7.3 Estimates
-------------

The SRAM macros have a typical view only, and the block's sign-off times them
at SS and FF with a 10% derate. Every figure that rests on a path through a
macro is therefore an estimate: the block's setup and hold figures, the
power, and the IR drop with its assumed macro powers (section 5.3). On run
R5b's database no path ran from an input pin to a macro pin or from a macro
to an output pin, so the arcs of the timing models do not rest on the
macros' views. A later database in which such a path appears would carry the
macros' typical delays in its models, without the derate.

The two 128x64 macros of the pending FIFO must hold their read data while
their read enable is low (specification, section 6.5), as the simulation model
in ``macros/`` does. A macro or model that replaces them must do the same.

7.4 Frozen and ECO views
------------------------

The frozen design's RTL and database keep two faults of the pending FIFO:
its line check after an empty pass, which at 8 lanes can let a later miss
read the line that it evicted, and its space at 4 lanes, which lets streams
of hits of several passes fill it and their latency grow (specification,
sections 6.1 and 6.5). The ECO carries their repair, as a patch in ``eco/``
applied to a copy of the RTL and as gates added to the frozen database, so
the chip takes the ECO's views. The two sets differ as listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Frozen design
     - ECO
   * - Database
     - Final database of the frozen flow
     - ECO's routed database, with the pending FIFO repaired, the banned
       cells remapped and timing repaired on the new capacitance
   * - Liberty read for the models and constraints
     - The kit's SS and FF libraries
     - The updated copies, in which the banned cells are marked ``dont_use``
   * - Extraction rules
     - The kit's
     - The updated copy, with M1 to M4 capacitance 12% higher
   * - Outline, pins, macros
     - Outline and macros as placed by the floorplan stage, pins as placed
       at global placement (section 4)
     - Unchanged
   * - Netlist
     - Holds banned cells
     - Holds none, as the ECO netlist check shows
   * - GDS
     - Copy of the flow's GDS
     - Streamed from the ECO's DEF

7.5 Checks of the views
-----------------------

Every build of the views checks them against the database they come from,
and fails on any miss:

- The abstract has the die's size, a pin for every port with its direction,
  layer and position, both supply pins on full-height M9 straps, every
  routing layer covered, and exactly one opening in M7 at each reserved track
  (every third track from the first), wide enough for a wire and its spacing
  and clear of the next tracks.
- The netlist has as many instances as the database has logical ones, and no
  physical-only cell.
- Each SPEF holds every routed signal net.
- Each mode's constraints create that mode's clocks and give every port
  other than the clocks and ``scan_en`` a minimum and a maximum delay. Mode
  ``func`` holds ``scan_en`` at 0 by case analysis. Mode ``shift`` gives it
  both delays in the ECO's and B's views, and holds it at 1 in the frozen
  design's.
- Each timing model holds the cell ``velella_tex`` with both clock pins, and
  agrees with flat timing (section 7.2) within 1 ps on setup, hold and
  insertion, and within 12 ps on clock-to-output.

``make views-selftest`` gives these checks an abstract whose M7 openings are
one track off, a netlist with a filler cell in it and the SS model in place
of the FF one, and fails unless each of them is caught.

7.6 Committed views
-------------------

The ECO's LEF abstract, its two timing models and its two mode constraints
are committed in ``handoff/velella_tex_eco``, with a note of the run and
commit that wrote them and the SHA-256 of each file. ``make handoff``
copies them there from a checked build of the ECO's views.

The ECO's sign-off compares the committed abstract with the one that its
own run has just built (``[[rebuilt]]``), so an abstract that a clean
rebuild does not reproduce stops the sign-off. In run R13 the two
agreed. The abstract's pins are placed at global placement, after a first
placement of the cells without them, and no later stage moves them
(section 4). Its obstructions cover
each occupied layer whole except the reserved M7 tracks, so the abstract
depends on no stage after global placement.

The timing models and the mode constraints are left out of that
comparison, because they can not repeat exactly:

- The detailed placer's mirroring at the end of the tree's repair does not
  give the same result on every run at a fixed thread count. Runs R9a, R10
  and R11 gave the tree's repair the same inputs, and the log of every step
  before the mirroring agreed, but it left 592,459.3 um of half-perimeter
  wire length in R9a, 592,459.9 um in R10 and 592,460.0 um in R11. Every later stage then starts
  from another placement, and every timing figure differs a little. From
  a freshly read database the mirroring repeats (trial T16), and
  derivative B's flow runs it in a session of its own. Release 1.1's flow
  is left as it is, because that mirrors other cells than R11.
- Each mode's constraints give the port delays against the register nearest
  the mean clock arrival. About 14,700 registers share a spread of some
  120 ps, so a change of a fraction of a picosecond in the tree moves that
  choice, and the file names another register.

The committed views are those of run R13, written by ``make views-eco`` from
the ECO's routed database at commit 99b6da5, as the note names. This ECO
carries the repair of the pending FIFO and times ``scan_en`` in mode
``shift``. R13 is not a release run, and release 1.2 (run R12) stays the
last release. The views' checks of run R13 (section 7.5) compared the
abstract with the database (163.08 um x 211.95 um, 623 signal pins, 25 M9
straps of VDD and 26 of VSS, 850 openings for 850 reserved M7 tracks), the
netlist's 90,868 instances with the database's logical ones, and each SPEF
with the 92,159 routed signal nets. They found both modes' constraints
complete, with ``scan_en`` timed in mode ``shift``. Against flat timing,
the models' clock-to-output at 5 fF came within -1.8 ps to -0.4 ps at SS
and -1.1 ps to -0.3 ps at FF over 163 outputs, and setup and hold at
10 inputs and the insertion delays were equal. A rebuild gives models and
constraints of its own, which its own views' checks compare in the same
way.

7.7 Hand-off margins
--------------------

The slack left at each corner and mode is listed below, from the recording
sign-offs of run R13, whose frozen design and ECO both gave SIGNOFF PASS.
The frozen design of R13 was built from release 1.2's inputs and gave the
same figures as run R12. The ECO of R13 times ``scan_en`` in mode
``shift``, so its setup slack in that mode is that of a path from
``scan_en`` to an SE pin, while the frozen design holds ``scan_en`` at 1.
Timing through the SRAM macros is an estimate (section 7.3). The chip's
flat timing can read hold inside the block a few picoseconds worse than
the block's own sign-off, so the FF hold figures are the margin to keep in
mind.

======  ======  ===============  ===============  ===============  ===============
Mode    Corner  Setup, frozen    Setup, ECO       Hold, frozen     Hold, ECO
======  ======  ===============  ===============  ===============  ===============
func    SS      +11.1 ps         +10.8 ps         +22.5 ps         +19.6 ps
func    TT      +127.0 ps        +131.4 ps        +14.9 ps         +12.3 ps
func    FF      +173.7 ps        +177.5 ps        +6.8 ps          +6.0 ps
shift   SS      +5195.3 ps       +2691.5 ps       +22.5 ps         +19.6 ps
shift   TT      +5444.8 ps       +3324.0 ps       +14.9 ps         +12.3 ps
shift   FF      +5577.5 ps       +3699.8 ps       +6.8 ps          +6.0 ps
======  ======  ===============  ===============  ===============  ===============

8. Kit update
=============

The kit update applies after the frozen design is signed off, and the views
of section 7 are those of the ECO that takes it. The update has two parts:

- Every xp33 cell in the L, R and SL libraries, and every AOI and OAI cell
  with three input groups, is banned for yield.
- A corrected extraction model raises the capacitance per unit length on M1
  to M4 by 12%, with resistance unchanged.

A script applies both to run-time copies of the installed kit in the build
folder, so the DRC and LVS decks stand unchanged. Twenty-three functions lose
every cell, so the ECO remaps each banned instance by a decomposition into
allowed cells (an AOI211 becomes a NOR3 fed by an AND2, for example). It works
on the frozen database with outline, pins and macros fixed, repairs timing on
the new capacitance and reroutes. It then repairs again on its own extraction
of the routed layout, as the frozen flow does after routing, and reroutes the
nets that this repair changed. Every frozen cell keeps its origin, and the
ECO meets the same targets as the frozen design.

For the chip this has the following consequences:

- The outline, the pins and the macro positions are those of the frozen
  design, so the LEF abstract does not change its outline or pins.
- The netlist holds no banned cell, as the ECO netlist check shows.
- The timing model and the SPEF are on the updated capacitance, and the chip
  times the block with the updated kit.
- The chip's DRC and LVS decks are unchanged by the update.

9. Derivative B
===============

Derivative B (``velella_tex_b``) is the same texture unit built again from
its RTL on the updated kit of section 8, in a smaller outline. Its ports,
registers, transfer rules, latency and function are the ECO's, as the
interface document gives them, so the chip's logic around a texture unit
does not change. Its outline, pin positions and timing are its own, and
this section gives them as section 7 gives the ECO's. B has no ECO
level, because it is built on the updated kit from synthesis on.

B's committed views come from run B12: the clean build of commit 264f5d5
in the flow for release 1.3 through the flow's finish (run B10), then B's
last-path stage (section 10.4), its views and its recording sign-off at
commit 5417cf5. B12 signed off with SIGNOFF PASS, 29 checks passed, and
the figures below are B12's unless a figure names another run. Release
1.1's figures are those of run R11 on commit 63d0b6b. Release 1.2 (run
R12 on commit 09361e0) stays the last release of B, and a figure marked
R12 is that release's. B12 is not a release, since B's power and cell
count miss release 1.3's targets (section 9.7). Timing through the SRAM
macros, power and IR drop are estimates, as in section 7.3.

9.1 Outline and layers
----------------------

B's physical figures are listed below. The layers, the M7 reservation and
the macros are those of section 1.1.

=============================  ===============================================
Item                           Value
=============================  ===============================================
Die                            155.844 um x 202.500 um, 31,558.4 um2
Core                           153.684 um x 200.340 um
Standard cells                 71,326 placed and routed
SRAM macros                    The 12 of release 1.1, in the same orientations
Signal layers                  M1 to M7
Power layers                   M8 and M9
Chip wiring over the block     Every third M7 track
=============================  ===============================================

The locked limits hold B's die area between 31,525 um2 and 31,595 um2,
and the sign-off of run B12 judged the outline within it.

9.2 Pins
--------

B has the 623 signal pins of release 1.1, with the same names,
directions, edges and layers (section 4): the ``sh_*`` pins on M4 along
the west edge, the ``l2_*`` pins on M4 along the east edge, and the
AXI4-Lite, clock, reset and scan pins on M5 along the south edge. The
flow places them at B's global placement, after a first placement without
pins, each on its interface's edge. Pin placement runs afresh in every
run, so their positions and their order along each edge are those of run
B10, whose placement B12 keeps, and differ from release 1.1's and from
R12's. The chip takes them from B's
LEF abstract, whose supply pins are 24 full-height M9 straps of VDD and
25 of VSS.

9.3 Bumps and IR drop
---------------------

B12 sits on the chip's one bump pattern. Its first VDD bump lies at 39.264
um, 19.0 um and its first VSS bump at 45.564 um, 44.0 um, so the whole
pattern lands one strap pitch (6.336 um) west and 6 um south of where it
lands on release 1.1, with each VSS bump 6.3 um east and 25 um north of a
VDD bump as on release 1.1. At release 1.1's offsets only 2 x 3 VSS pads
lie wholly on B's die, and VSS dropped 3.54% (run B02). The shifted
pattern misses the one VDD strap over each of the FIFO, tag and metadata
RAMs, so M8 bars tie that strap to the straps that the bumps feed (records
T18 and T21). The static IR drop of each rail, with the macro powers of
section 5.3, is listed below.

=========  ===================  ===================  ===================
Rail       Release 1.1 ECO      B, run R12           B, run B12
=========  ===================  ===================  ===================
VDD        2.68%, 18.7 mV       2.30%, 16.1 mV       1.99%, 13.9 mV
VSS        2.40%, 16.8 mV       2.09%, 14.6 mV       1.89%, 13.2 mV
=========  ===================  ===================  ===================

In run B12 the VDD peak lies at
``u_sector_tags.g_tag[1].u_tag_ram.u_macro`` and the VSS peak at
``u_pending_fifo.u_fifo_ram.u_macro_0``. R12's layout has B's own VSS
pattern and no bars (section 5.1).

9.4 Timing at the ports
-----------------------

The port budgets and the constraints of section 4 apply to B unchanged.
B12's sign-off gives no figure per port group, so the slack at each group
below is that of B's release 1.2 database (run R12), in mode ``func``,
with setup at SS and hold at FF. B12's pins lie elsewhere along their
edges, so these figures describe R12's layout only. An input's figure is
the worst slack among the endpoints whose worst path starts at an input
of the group, and an output's figure is the worst slack at an output of
the group.

=========================  ===  ===========  ==============  ==========  =============  ==========
Ports                      Dir  Budget       Setup, 1.1 ECO  Setup, R12  Hold, 1.1 ECO  Hold, R12
=========================  ===  ===========  ==============  ==========  =============  ==========
``sh_*``                   in   409 ps       +18.2 ps        +6.4 ps     +16.2 ps       +12.3 ps
``sh_*``                   out  409 ps       +48.0 ps        +31.4 ps    +35.9 ps       +36.1 ps
``l2_*``                   in   500 ps       +24.0 ps        +22.7 ps    +7.4 ps        +14.2 ps
``l2_*``                   out  500 ps       +129.7 ps       +77.3 ps    +41.6 ps       +53.2 ps
``axi_*``                  in   727 ps       +267.4 ps       +39.7 ps    +16.7 ps       +8.0 ps
``axi_*``                  out  727 ps       +650.2 ps       +717.4 ps   +41.6 ps       +45.4 ps
``rst_n``, ``ctrl_rst_n``  in   409, 727 ps  +34.0 ps        +57.1 ps    +29.4 ps       +19.5 ps
``scan_in``                in   409, 727 ps  +177.7 ps       +166.9 ps   +13.8 ps       +13.6 ps
``scan_out``               out  409, 727 ps  +59.5 ps        +19.9 ps    +108.7 ps      +90.0 ps
=========================  ===  ===========  ==============  ==========  =============  ==========

Where a group has two budgets (interface, section 2.2), the first is that
of ``rst_n`` or of the scan chains on ``clk``, and the second that of
``ctrl_rst_n`` or of the chain on ``ctrl_clk``.

B12's worst output paths are +15.5 ps for setup at SS, from
the register ``l2_rst_n`` to ``l2_rd_valid``, and +35.0 ps for hold at FF, at
``l2_rd_addr[37]``. Its worst setup path at every corner starts at the
input ``l2_rd_ready`` and ends at a clock-gate enable of the L2 port, with
+5.1 ps at SS, +111.4 ps at TT and +172.5 ps at FF.

In run R12, the inputs whose worst path at a clock-gate enable starts at
the pin are listed below, as section 4.1 lists them for release 1.1. An
entry of n/a means that no gate enable has its worst path of that check
from the input.

=================  =================  =================
Input              Setup at SS        Hold at FF
=================  =================  =================
``sh_rsp_ready``   +6.4 ps            +85.0 ps
``l2_rd_ready``    +22.7 ps           +75.5 ps
``sh_req_valid``   +22.9 ps           +94.5 ps
``axi_wvalid``     +404.4 ps          n/a
``axi_awaddr[4]``  +452.8 ps          +106.8 ps
``axi_arvalid``    +745.9 ps          +68.8 ps
``axi_awaddr[3]``  n/a                +137.5 ps
``axi_awaddr[5]``  n/a                +104.0 ps
``axi_awaddr[6]``  n/a                +98.8 ps
``axi_awaddr[7]``  n/a                +97.2 ps
=================  =================  =================

The slack of B12 at each corner and mode is listed below, to set beside
section 7.7. Mode ``shift`` times ``scan_en`` in B12, so its setup slack
at every corner is that of a path from ``scan_en`` to an SE pin.

======  ======  ===============  ===============
Mode    Corner  Setup, B12       Hold, B12
======  ======  ===============  ===============
func    SS      +5.1 ps          +16.1 ps
func    TT      +111.4 ps        +12.6 ps
func    FF      +172.5 ps        +6.8 ps
shift   SS      +2884.0 ps       +16.1 ps
shift   TT      +3480.7 ps       +12.6 ps
shift   FF      +3829.7 ps       +6.8 ps
======  ======  ===============  ===============

9.5 Before and after
--------------------

The timing, area and power of release 1.1's ECO (run R11) and of B (run
B12) are listed below. Each figure is read from the recording sign-off of
its run unless the row names another source.

=========================================  ====================  ====================
Figure                                     1.1 ECO, run R11      B, run B12
=========================================  ====================  ====================
Setup WNS at SS, TNS                       +10.6 ps, 0           +5.1 ps, 0
Hold WNS at FF                             +7.4 ps               +6.8 ps
Hold WNS at SS                             +19.8 ps              +16.1 ps
Clock-pin slew at TT, worst                41.4 ps               56.5 ps
Port register furthest from the mean, SS   35.1 ps               33.5 ps
Mean ``clk`` arrival at registers, SS      447.4 ps              401.6 ps
Die area                                   34,564.8 um2          31,558.4 um2
Die                                        163.080 x 211.950 um  155.844 x 202.500 um
Core area                                  33,759.4 um2          30,789.1 um2
Cells synthesized                          76,842                68,051
Cells placed and routed                    90,832                71,326
Flip-flops                                 14,694                14,119
Cell area                                  13,846.9 um2          11,694.4 um2
SLVT share of cells, target check          10.6%                 10.3%
Banned cells, netlist check                0                     0
Wire length                                711,062 um            635,062 um
Power at the workload, TT                  93.4 mW               90.4 mW
Leakage power at TT                        1.75 mW               1.70 mW
Static IR drop, VDD and VSS                2.68%, 2.40%          1.99%, 1.89%
Hit latency, one pass                      15 cycles             15 cycles
=========================================  ====================  ====================

B's die is 8.7% smaller than release 1.1's, and its cell area 15.6% smaller
than the ECO's.

9.6 Views
---------

B's views are the files of section 7.1, written by
``make VARIANT=b views`` from B's final database with the updated kit's
Liberty and extraction rules, and checked as section 7.5 gives. The cell is
``velella_tex`` in every view, as in the ECO's, so one chip netlist can
hold either the ECO or B as ``velella_tex`` but not both. B's hand-off
views are committed in ``handoff/velella_tex_b``, with a note (NOTE.md) of
the run and commit that wrote them, run B12 at commit 5417cf5.

B's flow repeats. Runs B02 and B03 built commit 383adea in two clones and
wrote every stage and every view byte for byte alike (record B02, section
6), and the views of run B04 have the same SHA-256 digests. Unlike the
ECO's, B's timing models and constraints are therefore compared on a
rebuild: B's sign-off holds each of the five committed views to the one
that its build writes, and in run B12 all five agreed. In run B02 the
views' check put the models' clock-to-output within -3.7 ps to -0.5 ps of
flat timing.

9.7 B against the targets
-------------------------

Run B12 builds B with the power and cell recovery of record B06, the
bump pattern and bars of section 9.3, the gate trees of commit 484567d,
and the last-path stage of section 10.4. Its clock-pin slew at TT is
56.5 ps against the limit of 60 ps, where run B08 read 65.8 ps. Run B10,
the same build without the last-path stage, missed setup at SS by 8.5 ps
on 5 endpoints of the metadata cache and hold at FF by 7.0 ps on 8 data
inputs of the bank macro ``g_bank[0]``; the stage added 42 delay cells and
swapped 116 cells to SLVT (record B12), and B12 meets both. B12 misses two
targets:

- Power at the workload, 90.4 mW against release 1.3's target of at most
  86.6 mW.
- Cells placed and routed, 71,326 against release 1.3's target of at
  most 68,000.

Every check of B12's sign-off passed, including the port registers
(33.5 ps from the mean at SS against 45.45 ps), IR drop, DRC and LVS, and
so did the floorplan, scan, bump and reset checks of that run. The power
and cell targets are release 1.3's and stand in ``tb/pending``.


10. Repository and build
========================

10.1 Repository
---------------

The repository holds the one design with its flow, checks, hand-off views
and records. Its folders are listed below.

==============  ==============================================================
Folder          Contents
==============  ==============================================================
``rtl/``        SystemVerilog RTL, one module per file, top ``velella_tex``
``rtl/b/``      Derivative B's own copies of the package, decoder, filter,
                metadata cache and pending FIFO, named in ``design_b.json``
``macros/``     Behavioural models of the four SRAM macros, for simulation
``tb/``         Self-checking top-level testbench, twelve runs, and the open
                items in ``tb/pending``
``checks/``     Four-state reset and scan flush simulations, proofs of the
                decoder's eighths bound, the testbench at eight lanes and the
                timing of ``scan_en`` in mode ``shift``
``model/``      Python reference model, case generator and two Murphi models
``tests/``      Model tests and generated cases
``sdc/``        Constraints by mode (``func``, ``shift``), and B's own in
                ``sdc/b/``
``flow/``       Yosys and OpenROAD scripts, one per stage, the target checks
                and the kit update
``eco/``        Kit-update ECO, with its decomposition table, its check, the
                pending FIFO patch, the shift constraints patch, the ECO
                stages and their functional constraints
``signoff/``    Sign-off configuration and locked limits
``handoff/``    Committed hand-off views of the ECO and of B, each with the
                note of the run that wrote them
``doc/``        Specification, interface, integration notes and design review
``runs/``       Run table, run records, release history, layout pictures and
                report excerpts
==============  ==============================================================

10.2 Frozen design and ECO
--------------------------

``make place`` runs the flow from synthesis to detailed placement into
``build/velella_tex``, and ``make gds`` continues through clock trees,
routing, the Vt swap, the repair after routing and fill to the GDS.
``make views`` builds the frozen design's hand-off views and ``make
views-eco`` those of the ECO. ``make eco`` runs the kit-update ECO on the
frozen database, and ``make signoff-eco`` runs its sign-off and checks.
With ``FROZEN_AS_BUILT=1`` both take the frozen final database as it stands
and rebuild no frozen stage. ``make signoff-frozen`` runs the frozen
design's side of the sign-off alone. ``make picture`` draws the final
layout with cells coloured by unit, and ``make clock-report`` reports the
clock trees. ``make ci-flow`` runs the flow through global placement and
scan stitching with the target checks, and ``make signoff-early`` holds the
placed database to the constraints and taps.

The ECO's design file, ``design_eco.json``, names a repaired copy of the
pending FIFO in place of the frozen one. ``make eco-rtl`` applies
``eco/pending_fifo.patch`` to a copy of ``rtl/vtex_pending_fifo.sv`` in
``build/velella_tex_eco/rtl`` and fails unless the result equals
``rtl/b/vtex_pending_fifo.sv``. ``make eco-rtl-selftest`` drops the empty
pass term from the patch, and that comparison must then fail. ``make
eco-synth`` synthesizes the RTL named by ``design_eco.json`` with the frozen
synthesis's script and settings, as the reference for the ECO's
equivalence. The ECO's first stage, ``eco_function``
(``eco/eco_function.tcl``), builds the FIFO's repair as gates on the frozen
database. The ECO's shift constraints,
``build/velella_tex_eco/sdc/velella_tex_shift.sdc``, are made from
``eco/shift_sdc.patch`` in the same way and must equal
``sdc/b/velella_tex_shift.sdc``. Every ECO stage reads its functional
constraints from ``eco/eco_flow.sdc``, which adds the minimum delay of
``scan_en`` for the hold repair.

``make handoff RUN=R11`` copies the ECO's LEF abstract, its two timing
models and its two mode constraints from a built and checked
``views-eco`` into ``handoff/velella_tex_eco/`` for commit, with a note of
the run and of the commit (``git rev-parse HEAD`` in the checkout that
holds the views). ``ECO_DIR=`` may name another clone's
``build/velella_tex_eco``. The target builds nothing, and it stops when
``RUN`` is not given or when a view is missing, failed its check or is
newer than its check. ``make view-list`` writes every view of the three
levels with its size and SHA-256 to ``build/view_list.rst``, and fails when
one is missing. The GDS and the SPEF are written without time stamps, so a
view's digest repeats when its database does.

10.3 Sign-off and release
-------------------------

``make signoff`` builds and signs off all three levels from whatever is
missing (``flow/signoff_levels.sh``). The frozen design and B build side by
side from the start, at eight threads each (``THREADS_FROZEN``,
``THREADS_B``). Once the frozen GDS is written, the frozen design's
sign-off, own checks and views run beside the ECO with its own sign-off,
checks and views. B's side runs its sign-off, own checks and views. Each
side logs to ``build/logs``, and any failed step fails the target.
``SIGNOFF_ARGS=--record`` renews all three rows of ``runs/signoff.csv``.

A release is that recording ``make signoff`` in a clean clone, followed by
``make signoff-release``. The second runs ``signoff run signoff/NAME.toml
--release`` for each level into ``build/signoff/release_NAME``, the ECO's
and B's side by side and the frozen design's after them, because three at
once ran out of memory (record R12, section 6). The command refuses
``--record`` and ``--release`` together, so a release takes the two steps.

10.4 Derivative B
-----------------

Derivative B is built by the same targets with ``VARIANT=b``, as in ``make
VARIANT=b place``. It reads ``design_b.json``, builds in
``build/velella_tex_b`` on the updated kit's copies in ``build/kit_eco``,
and takes its own settings from ``flow/settings_b.tcl``, which removes the
synthesis buffers before the floorplan and holds B's outline and bump
offsets. B's shift constraints (``SDC_SHIFT``) are
``sdc/b/velella_tex_shift.sdc``, and its flow reads
``sdc/b/velella_tex_flow.sdc`` as the functional constraints, which sources
``sdc/velella_tex_func.sdc`` and adds the minimum delay of ``scan_en`` for
the hold repair. ``VIEW_SHIFT_ENABLE`` tells the views' check which form of
``scan_en`` the shift constraints hold, 1 for the frozen design and
``timed`` for the ECO and B. ``check-targets``, ``bumps``, ``check-bumps``, ``check-reset-x``,
``check-scan-flush``, ``signoff-function`` and ``signoff-early`` then use
B's design file and its configuration ``signoff/velella_tex_b.toml``, and
``make VARIANT=b check-banned-b`` holds every netlist of B to the kit
update's ban.

B's layout ends with a stage of its own after the flow's finish, ``make
VARIANT=b paths``, in ``build/velella_tex_b/paths``. It extracts the
finished database in a session of one corner, as the sign-off does
(``eco/b_paths_extract.tcl``), and then times it with that extraction at
SS and FF and mends every endpoint under the flow's repair margins
(``eco/b_last_paths.tcl``): hold under 8 ps at FF with a delay cell on the
load pin's own branch, where setup at SS has 50 ps of room beyond its
margin, and setup under 10 ps at SS with the flow's Vt swap
(``flow/vt_swap.tcl``), which keeps footprint and pins, and with sizing
only where the swaps leave setup under 3 ps. It legalises the changed cells
with all others locked, routes only the changed nets again, the nets of
swapped cells among them, and stops if that would reroute a clock net. Its database, netlist and DEF are B's final
ones: ``gds``, ``views``, ``picture``, the own checks and the sign-off read
them from that folder, while B's clock report stays that of the flow's
finish.

``make VARIANT=b gds`` builds B to GDS, and ``make VARIANT=b
signoff-frozen`` runs B's sign-off into ``build/signoff/b`` with its clock
report, own checks and views. ``make handoff-b RUN=B04`` copies B's
abstract, timing models and mode constraints into
``handoff/velella_tex_b/`` with a note that lists the digest of every view
of B, the uncommitted GDS, netlist and SPEF included. ``HANDOFF_SOURCE=``
and ``HANDOFF_CLONE=`` may name another clone's build. B has no ECO level.
B's test command is ``make VARIANT=b signoff-function``, which CI runs
beside release 1.1's.

``make bench-lanes8`` builds the testbench at eight decoder lanes with
Verilator (``checks/bench_lanes.sh``) and makes every run of the bench of
``BENCH8_DESIGN`` (``design_b.json``) into ``BENCH8_OUT``
(``build/bench8``). ``make bench-lanes8-selftest`` puts ``BENCH8_BROKEN``
(``rtl/vtex_pending_fifo.sv``) in place of ``BENCH8_FIFO``
(``rtl/b/vtex_pending_fifo.sv``), and the empty-pass run must then return a
stale line. ``make VARIANT=b check-scan-enable`` times the paths from
``scan_en`` to every SE pin in mode ``shift``, setup at the slow corner and
hold at the fast one, with ``checks/scan_enable_timing.tcl``. It reads
``SCAN_ENABLE_DB`` (``placed.odb`` by default). A database from the clock
tree on needs ``SCAN_ENABLE_TREE=1``, and a routed one its SPEF in
``SCAN_ENABLE_SPEF``. It writes to ``SCAN_ENABLE_OUT`` (``build/scan_enable``) and fails
when an SE pin is not timed, while negative slack is reported and does not
fail it. ``make check-scan-enable-selftest`` holds ``scan_en`` at 1 in a copy
of the shift constraints, and the check must then find every SE pin
untimed.

10.5 Continuous integration
---------------------------

CI runs ``bash .ci/run`` on every landing, on a clean checkout with an
empty home folder. It copies both kits first and then runs two lanes side
by side, each pinned to cores of its own. Every step writes its own log,
``build/ci/NAME.log``, and every ``signoff run`` its own ``--out`` folder.
A step that fails fails the run, and the steps that need a failed flow are
counted as failed and not run. The run ends with the last lines of each
failed step's log and a table of every step with its result and wall time.
The two lanes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Lane
     - Cores, flow threads
     - Steps in order
   * - Release 1.1
     - 0 to 7, ``THREADS=8``
     - ``make ci-flow``, then side by side ``make signoff-early``, ``make
       signoff-early-eco``, ``check-targets`` with its self-test on the
       stitched database, and ``make bench-lanes8`` with its self-test
   * - Function and derivative B
     - 8 to 14, ``THREADS=7``
     - The model tests, the four-state reset check and its self-test, the
       kit update's self-test, the decomposition check and its self-test,
       and the eighths-bound proofs of B's decoder and their self-test.
       Then ``make signoff-function``, then ``make VARIANT=b
       signoff-function``, and B's four-state reset check and its
       self-test. Then ``make VARIANT=b ci-flow``, and after it side by
       side ``make VARIANT=b signoff-early``, B's ``check-targets`` with
       its self-test, and ``make VARIANT=b check-scan-enable`` with its
       self-test, all three on B's stitched database

``signoff run`` starts as many compilers, simulations and proofs at once as
its process may use cores. A watched run of ``make signoff-function`` had
15 proofs running at once on the whole machine, and 10 when it was held to
10 cores. The pinning keeps these bursts inside their lane, and the two
function checks run one after the other for the same reason.

The early sign-off of the ECO level, ``make signoff-early-eco``, judges
``signoff/velella_tex_eco.toml`` with the updated kit's corners on the
frozen design's stitched database, into ``build/signoff/eco_early``,
because the ECO itself starts from the routed database. The steps after a
flow are given ``-o`` with the stitched database, so that they rebuild
nothing and leave the stage stamps alone while other steps read the same
build folder. The times of CI's clean runs are given in the release
history, section 3.9.
