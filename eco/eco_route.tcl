# ============================================================================
# eco_route.tcl    Detailed route, fill and final views of the ECO
# ============================================================================

set ::clock_tree_built 1

source flow/load_backend.tcl
open_stage_corners eco_placed.odb

set reports $build_dir/reports
set block   [ord::get_db_block]

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

proc timing_figures {label} {
    set figures {}
    foreach {corner kind} {slow max fast min} {
        set scene [sta::find_scene $corner]
        lappend figures [format "%-28s %-4s %-5s wns %8.1f ps  tns %10.1f ps" $label $corner $kind \
            [expr {1e12 * [sta::worst_slack_scene $scene $kind]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $kind]}]]
    }
    puts [join $figures \n]
    return $figures
}

set fill_cells {}
foreach cell $route(fill_cells) {
    foreach vt $vt_tags {
        lappend fill_cells [regsub {_R$} $cell _$vt]
    }
}

# ----------------------------------------------------------------------------
# Global and detailed route
# ----------------------------------------------------------------------------

# The nets that the ECO changed lost their wires, and the frozen wires of
# every other net stay. Rerouting every wire from a fresh global route
# instead left 1,328 overflows after 50 congestion iterations (GRT-0116).
set_routing_layers -signal $routing(signal_bottom)-$routing(signal_top) \
    -clock $routing(clock_bottom)-$routing(signal_top)

# A routed block can stop with DRT-1231 (a pin without an access point) on
# a net next to the change; its wires are destroyed and the route repeated
set attempt      0
set blocked_nets {}
while {[catch {detailed_route -droute_end_iter $route(iterations) -output_drc $reports/eco_route_drc.rpt -verbose 1} message]} {
    if {[incr attempt] > 2 || ![string match *DRT-1231* $message]} {
        error $message
    }
    set blocked {}
    foreach word [regexp -all -inline {\S+} $message] {
        set inst [$block findInst [lindex [split [string trim $word ",."] /] 0]]
        if {$inst ne "NULL"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    lappend blocked [$iterm getNet]
                }
            }
        }
    }
    puts "DRT-1231, attempt $attempt: destroying the wires of [llength $blocked] more nets"
    destroy_wires $blocked
    lappend blocked_nets {*}$blocked
}

# ----------------------------------------------------------------------------
# Fill and final views
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells $taps(master)] $build_dir/final.v

# ----------------------------------------------------------------------------
# Timing on extracted parasitics and the change in figures
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set timing_report [timing_figures "ECO, extracted, new RC"]
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/eco_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt

set summary [open $reports/eco_changes.txt a]
puts $summary [format "%-28s %8d" nets_rerouted_after_drt_1231 [llength $blocked_nets]]
puts $summary [join $timing_report \n]
close $summary
puts [exec cat $reports/eco_changes.txt]
