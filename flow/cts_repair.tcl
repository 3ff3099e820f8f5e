# ============================================================================
# cts_repair.tcl    Setup at SS and hold at both corners after the tree
# ============================================================================

# Port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built
set ::clock_tree_built 1

source flow/load_backend.tcl
open_stage_corners clock_tree.odb
set_routing_limits
set_wire_rc -clock -layer $place(clock_wire_layer)
estimate_parasitics -placement

report_clock_arrivals
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Tree cells held
# ----------------------------------------------------------------------------

# Setup repair swapped the clk port buffer and five tree buffers to SLVT,
# which moved clk 26 ps ahead of ctrl_clk and spread its registers from 88
# to 101 ps at SS, so the drivers of clock nets stay as built
set tree_cells {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
        [$driver getInst] setDoNotTouch 1
        lappend tree_cells [$driver getInst]
    }
}
puts "[llength $tree_cells] tree cells held"

# ----------------------------------------------------------------------------
# Setup at SS
# ----------------------------------------------------------------------------

# One iteration takes several seconds at this size, so the pass is bounded
repair_timing -setup \
    -setup_margin    $place(setup_margin) \
    -repair_tns      $place(repair_tns) \
    -max_utilization $place(max_utilization) \
    -max_iterations  $cts(setup_iterations) \
    -verbose

# ----------------------------------------------------------------------------
# Hold at both corners
# ----------------------------------------------------------------------------

repair_hold \
    -hold_margin        $cts(hold_margin) \
    -max_utilization    $place(max_utilization) \
    -max_buffer_percent $cts(hold_buffer_percent)

check_slvt_share
foreach inst $tree_cells {
    $inst setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement

# With repeat(mirror_session) set, the mirroring runs in a session of its
# own on the legalized database, and its orientations are applied here.
# After this session's repairs it mirrored other cells from run to run on
# a byte-identical database, at one thread and without address
# randomization too, while from a freshly read database it repeated (T16).
if {[info exists repeat(mirror_session)] && $repeat(mirror_session)} {
    save_stage cts_legal.odb
    exec [info nameofexecutable] -no_init -no_splash -threads $threads -exit flow/cts_mirror.tcl \
        >@ stdout 2>@ stderr

    set block    [ord::get_db_block]
    set mirrored 0
    set channel  [open $build_dir/cts_mirrored.txt]
    while {[gets $channel line] >= 0} {
        regexp {^(\S+) (.+)$} $line -> orient name
        [$block findInst $name] setLocationOrient $orient
        incr mirrored
    }
    close $channel
    puts "Applied $mirrored orientations from the mirroring session"
} else {
    optimize_mirroring
}
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout

save_stage cts.odb
