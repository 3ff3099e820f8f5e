# ============================================================================
# route_extract.tcl    Parasitics of the routed database
# ============================================================================

# Extraction runs in a session with one corner: inside a session with both
# corners loaded it read 120 ps kinder than the sign-off on the same layout
source flow/load.tcl
source flow/settings_repair.tcl
source flow/undated_spef.tcl

read_db $build_dir/routed.odb
foreach {layer ohms} $repair(cut_resistance) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $repair(extraction_rules)
write_spef_undated $build_dir/routed.spef
