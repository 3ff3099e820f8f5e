# ============================================================================
# eco_extract.tcl    Frozen design extracted on the updated kit
# ============================================================================

set ::clock_tree_built 1

source flow/load_backend.tcl

read_db $::env(FROZEN_DB)
define_corners slow fast
foreach lib [concat $liberty_slow $liberty_macro] {
    read_liberty -corner slow $lib
}
foreach lib [concat $liberty_fast $liberty_macro] {
    read_liberty -corner fast $lib
}
set_dont_use_cells
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Extraction drops the router's patches from the wires, so it runs in a
# session of its own and the ECO reads its SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
file mkdir $build_dir
write_spef $build_dir/frozen.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
