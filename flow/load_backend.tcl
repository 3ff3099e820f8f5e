# ============================================================================
# load_backend.tcl    Two corners and shared checks from clock tree on
# ============================================================================

source flow/load.tcl
source flow/settings_backend.tcl

# Setup is repaired at SS and hold at both corners, so each stage from the
# clock tree on reads both
proc open_stage_corners {db_file} {
    read_db $::build_dir/$db_file
    define_corners slow fast
    foreach lib [concat $::liberty_slow $::liberty_macro] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::liberty_fast $::liberty_macro] {
        read_liberty -corner fast $lib
    }
    set_dont_use_cells
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        read_constraints $::env(SDC_FUNC)
        set_propagated_clock [all_clocks]
    } else {
        read_constraints $::env(SDC_FUNC)
    }
    set_layer_parasitics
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
