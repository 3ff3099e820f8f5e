# ============================================================================
# report_timing.tcl    Placed timing, area, Vt share and congestion at SS
# ============================================================================

source flow/load.tcl
open_stage placed.odb
set_routing_limits

set reports $build_dir/reports
set block   [ord::get_db_block]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {capacitance slew fanout input_pin} -digits 1 > $reports/placed_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {capacitance slew fanout input_pin} -digits 1 > $reports/placed_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt

# Worst setup path into each unit, the macros and the outputs
set units [open $reports/placed_units.txt w]
puts $units [format "%-22s %9s  %s" endpoints slack_ps path]
foreach unit {u_addr_gen u_meta_cache u_sector_tags u_pending_fifo u_l2_port u_decoder u_filter u_result_queue u_regfile u_core_ctrl} {
    lappend groups $unit [get_pins -quiet -hierarchical $unit.*/D]
}
foreach master $macro_masters {
    lappend groups $master [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master"] -filter "direction == input"]
}
lappend groups outputs [all_outputs]
foreach {name pins} $groups {
    foreach path [find_timing_paths -to $pins -path_delay max -group_path_count 1] {
        puts $units [format "%-22s %9.1f  %s -> %s" $name [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $units

set setup_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_wns  [expr {1e12 * [sta::worst_slack_cmd min]}]
set setup_tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
set hold_tns  [expr {1e12 * [sta::total_negative_slack_cmd min]}]

# ----------------------------------------------------------------------------
# Area and threshold voltage share
# ----------------------------------------------------------------------------

set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set core_area  [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area  0.0
set macro_area 0.0
set cells      0
array set by_vt {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        incr by_vt($vt)
    }
}

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

tee -variable route_log {global_route -allow_congestion -congestion_report_file $reports/placed_congestion.rpt -verbose}
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+ /\s+\d+ /\s+(\d+)} $route_log -> overflow]} {
    error "no total overflow in the global route report"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set summary [open $reports/placed_timing.txt w]
puts $summary [format "setup_wns_ps      %10.1f" $setup_wns]
puts $summary [format "setup_tns_ps      %10.1f" $setup_tns]
puts $summary [format "hold_wns_ps       %10.1f" $hold_wns]
puts $summary [format "hold_tns_ps       %10.1f" $hold_tns]
puts $summary [format "route_overflow    %10d"   $overflow]
puts $summary [format "cells             %10d"   $cells]
puts $summary [format "cell_area_um2     %10.1f" $cell_area]
puts $summary [format "macro_area_um2    %10.1f" $macro_area]
puts $summary [format "utilization_pct   %10.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
foreach vt {L R SL} {
    puts $summary [format "%-17s %10.2f" vt_${vt}_pct [expr {100.0 * $by_vt($vt) / $cells}]]
}
close $summary
set summary [open $reports/placed_timing.txt]
puts [read $summary]
close $summary

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Supply straps and the M7 reservation hidden, so that cells and macros show
set hidden {-display_option {Layers/M7 false} -display_option {Layers/M8 false} -display_option {Layers/M9 false}}
save_image -width $place(image_width) {*}$hidden $reports/placed.png

# Congestion over the macros alone, since the cells' detail would swell the file
save_image -width $place(image_width) {*}$hidden -display_option {Instances/StdCells/* false} \
    -display_option {{Heat Maps/Routing Congestion} true} $reports/placed_congestion.png
