# ============================================================================
# eco_route.tcl    Detailed route of the ECO from its guides
# ============================================================================

set ::clock_tree_built 1

source flow/load_backend.tcl
open_stage_corners eco_placed.odb

set reports $build_dir/reports
set block   [ord::get_db_block]

# ----------------------------------------------------------------------------
# Signal wires destroyed, guides kept
# ----------------------------------------------------------------------------

# The incremental global route leaves a guide on every net, and the router
# routes every guided net again. Frozen wires kept under those guides only
# stood in the way: on R4 the first iteration took as long as a fresh route,
# with three to ten times its shorts on M3 to M5, and the second stopped
# with DRT-1231 on an unchanged pin. The unchanged nets keep their guides,
# so their new wires follow the frozen topology.
set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "Signal wires destroyed on $destroyed nets"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_routing_layers -signal $routing(signal_bottom)-$routing(signal_top) \
    -clock $routing(clock_bottom)-$routing(signal_top)

detailed_route \
    -droute_end_iter $route(iterations) \
    -output_drc      $reports/eco_route_drc.rpt \
    -verbose 1

save_stage eco_routed.odb
