# ============================================================================
# detail_route.tcl    Detailed routing on M2 to M7
# ============================================================================

source flow/load_backend.tcl
read_db $build_dir/global_route.odb

set reports $build_dir/reports

detailed_route \
    -bottom_routing_layer $routing(signal_bottom) \
    -top_routing_layer    $routing(signal_top) \
    -droute_end_iter      $route(iterations) \
    -output_drc           $reports/route_drc.rpt \
    -verbose 1

save_stage routed.odb
