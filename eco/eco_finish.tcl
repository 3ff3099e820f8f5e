# ============================================================================
# eco_finish.tcl    Fill and final views of the ECO
# ============================================================================

set ::clock_tree_built 1

source flow/load_backend.tcl
source flow/settings_repair.tcl

set reports $build_dir/reports

read_db $build_dir/eco_repaired.odb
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
    read_spef -corner $corner $build_dir/eco_repaired.spef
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

set timing_report [timing_figures "ECO repaired, extracted"]

# ----------------------------------------------------------------------------
# Fill and final views
# ----------------------------------------------------------------------------

set fill_cells {}
foreach cell $route(fill_cells) {
    foreach vt $vt_tags {
        lappend fill_cells [regsub {_R$} $cell _$vt]
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells $taps(master)] $build_dir/final.v

report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $reports/eco_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/eco_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt

set summary [open $reports/eco_finish.txt w]
puts $summary [join $timing_report \n]
close $summary
