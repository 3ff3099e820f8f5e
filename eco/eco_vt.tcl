# ============================================================================
# eco_vt.tcl    SLVT swap of the routed ECO on extracted parasitics
# ============================================================================

set ::clock_tree_built 1

source flow/load_backend.tcl
source flow/settings_repair.tcl

set reports $build_dir/reports

read_db $build_dir/eco_routed.odb
define_corners slow fast
foreach lib [concat $liberty_slow $liberty_macro] {
    read_liberty -corner slow $lib
}
foreach lib [concat $liberty_fast $liberty_macro] {
    read_liberty -corner fast $lib
}
set_dont_use_cells
set_layer_parasitics
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco_routed.spef
}
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

proc timing_figures {label} {
    set figures {}
    foreach {corner kind} {slow max fast min} {
        set scene [sta::find_scene $corner]
        lappend figures [format "%-28s %-4s %-5s wns %8.1f ps  tns %10.1f ps" $label $corner $kind \
            [expr {1e12 * [sta::worst_slack_scene $scene $kind]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $kind]}]]
    }
    puts [join $figures \n]
    return $figures
}

set timing_report [timing_figures "ECO routed, extracted"]

# ----------------------------------------------------------------------------
# Vt swap
# ----------------------------------------------------------------------------

# Same footprint and pins, so the routed wires stay
source flow/vt_swap.tcl
check_slvt_share
lappend timing_report {*}[timing_figures "ECO after Vt swap"]

save_stage eco_swapped.odb

set summary [open $reports/eco_vt.txt w]
puts $summary [join $timing_report \n]
close $summary
