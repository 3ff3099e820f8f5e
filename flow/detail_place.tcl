# ============================================================================
# detail_place.tcl    Electrical repair and detailed placement
# ============================================================================

source flow/load.tcl
open_stage stitched.odb
set_routing_limits

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage placed.odb
