# ============================================================================
# settings_b.tcl    Derivative B settings over the frozen design's
# ============================================================================

# ----------------------------------------------------------------------------
# Updated kit
# ----------------------------------------------------------------------------

# KIT_DIR names the updated kit's copies, whose Liberty marks the banned
# cells dont_use; its extraction rules carry the raised M1 to M4 capacitance
set rc_rules                    $kit_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# ABC's buffers go before the outline is sized, and placement's repair
# buffers on real wire loads instead
set floorplan(remove_buffers)   1

# Outline fixed at B's RTL freeze: the netlist of run B02 after buffer
# removal at 53% and 1.3:1. Emptied, the floorplan sizes the die from the
# netlist with outline_for_area below and reports it.
set floorplan(die_width)        155.844
set floorplan(die_height)       202.500

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The chip's bump pattern lands on B one strap pitch west and 6 um south of
# where it lands on release 1.1, so that 3 x 4 VSS bumps lie wholly on B's
# smaller die. At 1.1's offsets only 2 x 3 did, and VSS dropped 3.54% in
# run B02.
set grid(bump_first)            {VDD {39.264 19.0} VSS {45.564 44.0}}

# The VDD bumps then miss the one VDD strap fully over each narrow macro,
# which the M8 bars tie to the strap at the macro's west edge
set grid(bar_masters)           {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x28}
set grid(bar_width)             0.48

# Rules of the kit's DRC deck that the bars keep. M8.S.1 asks 40 nm where
# the facing run is 80 nm or more, and M8.S.3 46 nm below that. M8.S.4, S.5
# and S.7 raise the spacing where an edge of either shape lies in their
# length range (from, to, spacing). S.7 starts at 500 nm, so a bar and what
# merges with it stay under that width. S.6 and S.8 are left out, because
# the grid's own straps break them in every build. V8.S.1-2 keeps cuts
# 57 nm apart.
set grid(m8_long_run)           0.080
set grid(m8_space)              {0.040 0.046}
set grid(m8_space_by_edge)      {0.060 0.080 0.060  0.080 0.120 0.080  0.500 1.000 0.500}
set grid(bar_wide)              0.500
set grid(v8_space)              0.057

# Where a bar takes in a box of its own net, every edge that the merge
# leaves is at least 120 nm long. Such an edge then falls neither under
# M8.L.1 nor into the length ranges of M8.S.4 and S.5, so its spacing needs
# no check of its own.
set grid(bar_step)              0.120

# Die for a cell and macro area at the target utilization and aspect, with
# the width on the site grid and the height on the row grid
proc outline_for_area {area site_width row_height} {
    set aspect [expr {double($::floorplan(aspect))}]
    set margin [expr {double($::floorplan(core_margin))}]
    set core   [expr {$area / $::floorplan(utilization)}]

    # (width - 2 margin) (aspect width - 2 margin) = core
    set b     [expr {-2.0 * $margin * (1.0 + $aspect)}]
    set c     [expr {4.0 * $margin * $margin - $core}]
    set width [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

    set width  [expr {round($width / $site_width) * $site_width}]
    set height [expr {round($aspect * $width / $row_height) * $row_height}]
    return [list [format %.3f $width] [format %.3f $height]]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Chains of this many single-load rebuffer cells are removed after setup
# repair
set place(buffer_chain_limit)   6

# Placement buffer trees of at most this many loads are taken out before
# setup repair, and their nets repaired again with BUFx2 and BUFx3 alone.
# The larger buffers that the repair would choose for their long wires cost
# power, and BUFx2 alone left a slew violation (record T22).
set place(unbuffer_max_loads)   15
set place(rebuffer_dont_use)    {BUFx4_ASAP7* BUFx4f_ASAP7* BUFx5_ASAP7* BUFx6f_ASAP7* BUFx8_ASAP7*
                                 BUFx10_ASAP7* BUFx12*_ASAP7* BUFx16f_ASAP7* BUFx24_ASAP7*}

# ----------------------------------------------------------------------------
# Clock tree and hold
# ----------------------------------------------------------------------------

# Port registers are aimed 20 ps inside their band at the tree, so that the
# repair after routing is only a backstop (review finding R25)
set cts(port_band_margin)       20

# A gate copy serves at most cts(gate_sinks) registers within
# cts(gate_diameter). It drives them through one buffer, or alone, where it
# has at most cts(gate_direct_sinks) registers spread over at most
# cts(gate_direct_span) of half perimeter, with the buffer upsized until the
# estimated clock-pin slew at SS is within cts(gate_slew_ss); other gates
# keep the builder's tree. Routed, the buffers' nets came to 1.04 times
# their estimated slew at the median but up to 1.8 times, and in runs B06,
# B07 and B08 every net over 48 ps at TT either spread over more than 40 um
# or drove 30 registers or more, up to 76.2 ps against the limit of 60 ps.
# Within 28 registers and 40 um, the worst of the three runs was 47.6 ps.
set cts(gate_direct_sinks)      28
set cts(gate_direct_span)       40
set cts(gate_slew_ss)           55
set cts(gate_buffers)           {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Scan chains are regrouped by clock leaf once the tree is built, since
# every hold cell on a scan input sat on a link between two leaves
set scan(leaf_order)            1

# Hold repair may use the kit's delay cells. On run R11's tree database a
# margin of 10 ps repaired 2,342 endpoints with 2,187 cells, against 3,637
# endpoints and 5,557 buffers at 15 ps, at the same setup slack. With the
# gates' trees of record T23, 5 ps took 530 cells fewer than 10 ps and left
# the same worst hold slack on placement estimates (-7.6 ps at FF); the
# repair after routing holds its own margin of repair(hold_margin) on the
# extracted parasitics.
set cts(hold_margin)            5
set cts(hold_cells)             {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# The mirroring after the tree's repair runs in a fresh session, whose
# choices repeat from run to run (record T16)
set repeat(mirror_session)      1
