# ============================================================================
# load.tcl    Libraries, database and constraints for each stage
# ============================================================================

source flow/settings.tcl
set_thread_count $threads
suppress_message STA 1212

proc read_libraries {} {
    foreach lib [concat $::liberty_slow $::liberty_macro] {
        read_liberty $lib
    }
}

proc set_dont_use_cells {} {
    foreach pattern $::dont_use_cells {
        set_dont_use [get_lib_cells $pattern]
    }
}

proc open_stage {db_file} {
    read_db $::build_dir/$db_file
    read_libraries
    set_dont_use_cells
    read_constraints $::env(SDC_FUNC)
    set_layer_parasitics
}

# Every STA warning while the SDC is read is an error, so that a constraint
# that matches nothing stops the flow
proc read_constraints {sdc_file} {
    tee -variable sdc_log -quiet [list read_sdc $sdc_file]
    set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $sdc_log]
    if {[llength $warnings]} {
        puts [join $warnings "\n"]
        error "$sdc_file: [llength $warnings] constraint warnings"
    }
    puts "Read $sdc_file"
}

proc set_layer_parasitics {} {
    source $::kit_dir/setRC.tcl
    set_wire_rc -signal -resistance $::place(wire_resistance) -capacitance $::place(wire_capacitance)

    # The platform gives M8 and M9 no resistance, the extraction rules do
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
}

proc constrain_pins {} {
    set edge_regions {west left east right south bottom north top}
    foreach {edge patterns} $::floorplan(pin_edges) {
        set names {}
        foreach pattern $patterns {
            foreach port [get_ports $pattern] {
                lappend names [get_full_name $port]
            }
        }
        set_io_pin_constraint -pin_names $names -region [dict get $edge_regions $edge]:*
    }
}

proc set_routing_limits {} {
    set_routing_layers -signal $::routing(signal_bottom)-$::routing(signal_top) \
        -clock $::routing(clock_bottom)-$::routing(signal_top)
    set_global_routing_layer_adjustment $::routing(signal_bottom)-$::routing(signal_top) $::routing(layer_adjustment)
}

# The first M9 strap is centred on the free M7 track nearest its nominal
# offset
proc m9_first_center {} {
    set block  [ord::get_db_block]
    set layer  [[ord::get_db_tech] findLayer $::routing(reserved_layer)]
    set core_x [[$block getCoreArea] xMin]
    set target [expr {$core_x + round($::grid(m9_offset) * [$block getDbUnitsPerMicron])}]
    set best   {}
    set index  0
    foreach x [[$block findTrackGrid $layer] getGridX] {
        if {$index % $::routing(reserved_every) == 1 && ($best eq "" || abs($x - $target) < abs($best - $target))} {
            set best $x
        }
        incr index
    }
    return $best
}

proc save_stage {db_file} {
    write_db $::build_dir/$db_file
    puts "Saved $::build_dir/$db_file"
}
