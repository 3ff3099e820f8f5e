# ============================================================================
# global_place.tcl    Pins by placement, then timing-driven global placement
# ============================================================================

source flow/load.tcl
open_stage scan.odb
set_routing_limits

# A first placement without the pins gives place_pins the cells' positions
global_placement -skip_io -density $place(density)

constrain_pins
place_pins -hor_layers $floorplan(pin_layer_horizontal) -ver_layers $floorplan(pin_layer_vertical)

global_placement -timing_driven -routability_driven -density $place(density)

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place.odb
