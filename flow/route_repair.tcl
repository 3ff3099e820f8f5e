# ============================================================================
# route_repair.tcl    Slew, clock wire, setup and hold repair after routing
# ============================================================================

source flow/repair_tools.tcl

set repair_name route_repair
repair_routed swapped.odb routed.spef {}
