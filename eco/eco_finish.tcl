# ============================================================================
# eco_finish.tcl    Fill and final views of the ECO
# ============================================================================

set ::clock_tree_built 1

source flow/load_backend.tcl
source flow/settings_repair.tcl

set reports $build_dir/reports

open_routed_corners eco_repaired.odb eco_repaired.spef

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
