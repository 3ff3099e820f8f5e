# ============================================================================
# eco_repair.tcl    Repair and reroute of the routed ECO
# ============================================================================

# The ECO's reroute leaves wires that its global-route estimates did not
# foresee (R8: setup -0.3 ps at SS in sign-off, all SLVT), so the routed
# ECO gets the frozen flow's repair after routing, on the updated kit's
# extraction rules
source flow/repair_tools.tcl

set repair(extraction_rules) $kit_dir/rcx_patterns.rules
set repair(keep_origins)     1
set repair_name              eco_repair

repair_routed eco_swapped.odb eco_routed.spef eco_
