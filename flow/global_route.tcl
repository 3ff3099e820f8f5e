# ============================================================================
# global_route.tcl    Global route, repair on routed parasitics, antennas
# ============================================================================

set ::clock_tree_built 1

source flow/load_backend.tcl
open_stage_corners cts.odb
set_routing_limits
foreach {layer adjustment} $route(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

set reports $build_dir/reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

global_route -start_incremental

unset_case_analysis [get_ports $scan(enable_port)]
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
set_case_analysis 0 [get_ports $scan(enable_port)]

repair_timing -setup \
    -setup_margin    $place(setup_margin) \
    -repair_tns      $place(repair_tns) \
    -max_utilization $place(max_utilization) \
    -max_iterations  $cts(setup_iterations)

# Each move reroutes incrementally here, and 4,000 endpoints took over 40
# minutes on the trial, so the tree stage does the bulk with a margin and
# this pass is bounded by its buffer count
repair_hold \
    -hold_margin        $cts(hold_margin) \
    -max_utilization    $place(max_utilization) \
    -max_buffer_percent $route(hold_buffer_percent)

check_slvt_share

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Second repair round
# ----------------------------------------------------------------------------

# Legalising the first round's buffers moves cells by up to 20 um, and the
# nets rerouted at its end miss slew and setup again; this round repairs
# them with few new cells, so that its own legalisation moves little
global_route -start_incremental

unset_case_analysis [get_ports $scan(enable_port)]
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
set_case_analysis 0 [get_ports $scan(enable_port)]

repair_timing -setup \
    -setup_margin    $place(setup_margin) \
    -repair_tns      $place(repair_tns) \
    -max_utilization $place(max_utilization) \
    -max_iterations  $cts(setup_iterations)

# Hold again, since the first round's reroute moved wires after its hold pass
repair_hold \
    -hold_margin        $cts(hold_margin) \
    -max_utilization    $place(max_utilization) \
    -max_buffer_percent $route(hold_buffer_percent)

check_slvt_share
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/route_congestion_second.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The technology LEF states no antenna rules, so this finds nothing; it runs
# so that a kit with rules would stop here
check_antennas -report_file $reports/antenna.rpt

save_stage global_route.odb
