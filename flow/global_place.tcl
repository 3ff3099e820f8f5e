# ============================================================================
# global_place.tcl    Pins by placement, then routability-driven global placement
# ============================================================================

source flow/load.tcl
open_stage scan.odb
set_routing_limits

# A first placement without the pins gives place_pins the cells' positions
global_placement -skip_io -density $place(density)

constrain_pins
place_pins -hor_layers $floorplan(pin_layer_horizontal) -ver_layers $floorplan(pin_layer_vertical)

# Each timing-driven reweight buffers the whole netlist, which is most of the
# stage's time, and the buffers stay. Without it the address generator's
# output registers sat by their inputs, 120 to 160 um from the metadata
# cache's line compare that they feed
global_placement -routability_driven -timing_driven -density $place(density) \
    -timing_driven_net_reweight_overflow $place_timing(reweight_overflow)

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place.odb
