# ============================================================================
# detail_route.tcl    Detailed routing on M2 to M7
# ============================================================================

source flow/load_backend.tcl
read_db $build_dir/global_route.odb

set reports $build_dir/reports

set_routing_layers -signal $routing(signal_bottom)-$routing(signal_top) \
    -clock $routing(clock_bottom)-$routing(signal_top)

detailed_route \
    -droute_end_iter      $route(iterations) \
    -output_drc           $reports/route_drc.rpt \
    -verbose 1

save_stage routed.odb
