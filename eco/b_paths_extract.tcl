# ============================================================================
# b_paths_extract.tcl    Parasitics of B's finished database
# ============================================================================

# The first step of B's last-path round. The finished database (ECO_DB) is
# extracted with the updated kit's rules and the flow's via resistances into
# ECO_SPEF, in a session of one corner: inside a session with both corners
# loaded, extraction read 120 ps kinder than the sign-off on the same layout
# (flow/route_extract.tcl).
source flow/load.tcl
source flow/settings_repair.tcl
source flow/undated_spef.tcl

read_db $::env(ECO_DB)
foreach {layer ohms} $repair(cut_resistance) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $repair(extraction_rules)
write_spef_undated $::env(ECO_SPEF)
