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

# Timing-driven placement is left out: its first iteration rebuffers the
# whole netlist, which took ten of the stage's fourteen minutes at 80,000
# cells, and as long when moved from 64% to 20% overflow. Repair after
# stitching buffers and sizes on the final placement instead
global_placement -routability_driven -density $place(density)

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place.odb
