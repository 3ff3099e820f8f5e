# ============================================================================
# load_backend.tcl    Two corners and shared checks from clock tree on
# ============================================================================

source flow/load.tcl
source flow/settings_backend.tcl

# Setup is repaired at SS and hold at both corners, so each stage from the
# clock tree on reads both
proc read_corner_libraries {} {
    define_corners slow fast
    foreach lib [concat $::liberty_slow $::liberty_macro] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::liberty_fast $::liberty_macro] {
        read_liberty -corner fast $lib
    }
    set_dont_use_cells
}

proc open_stage_corners {db_file} {
    read_db $::build_dir/$db_file
    read_corner_libraries
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        read_constraints $::env(SDC_FUNC)
        set_propagated_clock [all_clocks]
    } else {
        read_constraints $::env(SDC_FUNC)
    }
    set_layer_parasitics
}

# A routed database with its SPEF at both corners. The SDC takes the
# register nearest the mean clock arrival as the reference of the port
# delays, so it is read once the clock nets have their parasitics. With
# estimate set, nets without SPEF (those that a repair changes) get
# placement estimates.
proc open_routed_corners {db_file spef_file {estimate 0}} {
    read_db $::build_dir/$db_file
    read_corner_libraries
    set_layer_parasitics
    if {$estimate} {
        estimate_parasitics -placement
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::build_dir/$spef_file
    }
    read_constraints $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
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

# repair_timing swaps Vt freely, so the leakage budget is held after it
proc check_slvt_share {} {
    set cells 0
    set slvt  0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    puts [format "SLVT %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
    if {$slvt > $::place(slvt_max_share) * $cells} {
        error "SLVT share above [expr {100 * $::place(slvt_max_share)}]%"
    }
}

# Mean register clock arrival of each clock at each corner
proc report_clock_arrivals {} {
    foreach clock {clk ctrl_clk} {
        foreach corner {slow fast} {
            puts [format "Clock %-8s %-4s mean arrival %6.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
        }
    }
}

# ----------------------------------------------------------------------------
# Hold repair off the clock-gate enables of input ports
# ----------------------------------------------------------------------------

# A clock gate's clock pin sees the edge before the registers that the gate
# feeds, while an input's budget counts from the registers' mean arrival, so
# an input that reaches a gate's enable has less setup slack there than at
# its registers. repair_timing -hold puts its delay on the first net of a
# path whose loads miss hold, which for such an input is the stem ahead of
# the split to the enables (R7c and R8: hold22410, a BUFx2 of 21.7 ps at
# SS on sh_rsp_ready, was the worst setup path of both levels). The nets
# from data inputs to gate enables are held while hold is repaired, so
# that the delay goes on the branches to the registers that need it. A
# port's own net feeds only the input's buffer and is left out.
proc enable_port_nets {} {
    set enables {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set pin [sta::find_pin [$inst getName]/ENA]
            if {$pin eq "NULL" || $pin eq ""} {
                error "clock gate [$inst getName] has no ENA timing pin"
            }
            lappend enables $pin
        }
    }
    if {![llength $enables]} {
        error "no clock-gate enables found"
    }
    set inputs [all_inputs -no_clocks]
    set cone [dict create]
    foreach port $inputs {
        dict set cone [get_full_name $port] 1
    }
    foreach pin [get_fanout -from $inputs -flat] {
        dict set cone [get_full_name $pin] 1
    }
    set nets [dict create]
    foreach pin [get_fanin -to $enables -flat] {
        if {![dict exists $cone [get_full_name $pin]]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 1 && $net ne "NULL"} {
            dict set nets [get_full_name $net] $net
        }
    }
    return [dict values $nets]
}

# Hold at both corners with the enable nets of the inputs held; the
# arguments are repair_timing's. The scan paths get hold repair too, so
# scan_en is freed and its setup paths are left to the shift mode. The
# delay cells of cts(hold_cells), barred elsewhere, serve this repair only.
proc repair_hold {args} {
    set scan_enable [get_ports $::scan(enable_port)]
    set nets [enable_port_nets]
    puts "Hold repair: [llength $nets] nets from inputs to clock-gate enables held"
    unset_case_analysis $scan_enable
    set_false_path -setup -from $scan_enable
    set_dont_touch $nets
    if {[info exists ::cts(hold_cells)]} {
        unset_dont_use [get_lib_cells $::cts(hold_cells)]
    }
    set failed [catch {repair_timing -hold {*}$args} message options]
    if {[info exists ::cts(hold_cells)]} {
        set_dont_use [get_lib_cells $::cts(hold_cells)]
    }
    unset_dont_touch $nets
    unset_path_exceptions -setup -from $scan_enable
    set_case_analysis 0 $scan_enable
    return -options $options $message
}
