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

global_route -allow_congestion -congestion_report_file $reports/placed_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set summary [open $reports/placed_timing.txt w]
puts $summary [format "setup_wns_ps      %10.1f" $setup_wns]
puts $summary [format "setup_tns_ps      %10.1f" $setup_tns]
puts $summary [format "hold_wns_ps       %10.1f" $hold_wns]
puts $summary [format "hold_tns_ps       %10.1f" $hold_tns]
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
save_image -resolution 0.25 \
    -display_option {Layers/M7 false} -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    $reports/placed.png
