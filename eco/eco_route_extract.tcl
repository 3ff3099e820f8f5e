# ============================================================================
# eco_route_extract.tcl    Parasitics of the routed ECO on the new RC
# ============================================================================

# One corner in the session and the kit's cut resistances, as for the
# frozen design's routed database
source flow/load.tcl
source flow/settings_repair.tcl

read_db $build_dir/eco_routed.odb
foreach {layer ohms} $repair(cut_resistance) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/eco_routed.spef
