# ============================================================================
# finish.tcl    Fill, final database, netlist, DEF and timing report
# ============================================================================

set ::clock_tree_built 1

source flow/load_backend.tcl
open_stage_corners repaired.odb

set reports $build_dir/reports

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# A gap takes the filler of its neighbours' threshold voltage, so the fill
# list names each cell in all three (DPL-0050 with RVT fillers alone)
set fill_cells {}
foreach cell $route(fill_cells) {
    foreach vt $vt_tags {
        lappend fill_cells [regsub {_R$} $cell _$vt]
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
save_stage final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells $taps(master)] $build_dir/final.v

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $reports/final_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
