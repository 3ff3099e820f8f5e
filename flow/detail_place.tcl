# ============================================================================
# detail_place.tcl    Electrical and setup repair, then detailed placement
# ============================================================================

source flow/load.tcl
open_stage stitched.odb
set_routing_limits

# The platform estimates clock wires at 51 ohm/um, and M5, where the tree
# will run, has 19
set_wire_rc -clock -layer $place(clock_wire_layer)

estimate_parasitics -placement
report_worst_slack -max
report_tns

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------------------

# Case analysis makes the timer skip the scan enable, which reaches every
# flop: it is lifted while the nets are repaired, so the enable gets its tree
unset_case_analysis [get_ports $scan(enable_port)]

# Every port that switches gets a buffer of its own, which sign-off requires
# and which keeps the port's load to one cell
set port_buffer BUFx4_ASAP7_75t_R
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
set_case_analysis 0 [get_ports $scan(enable_port)]

# ----------------------------------------------------------------------------
# Setup at SS
# ----------------------------------------------------------------------------

repair_timing -setup \
    -setup_margin    $place(setup_margin) \
    -repair_tns      $place(repair_tns) \
    -max_utilization $place(max_utilization) \
    -verbose

report_worst_slack -max
report_tns

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

# repair_timing swaps Vt freely, so the leakage budget is held here
set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "SLVT %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
if {$slvt > $place(slvt_max_share) * $cells} {
    error "SLVT share above [expr {100 * $place(slvt_max_share)}]%"
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

save_stage placed.odb
