# ============================================================================
# clock_report.tcl    Clock arrivals of gated and free registers
# ============================================================================

# Port budgets count from the registers' mean arrival
set ::clock_tree_built 1

source flow/load_backend.tcl
source flow/route_tools.tcl

if {![info exists ::env(CLOCK_DB)]} {
    error "CLOCK_DB names no database (clock_tree.odb, cts.odb, final.odb)"
}
set db_file $::env(CLOCK_DB)
if {![file exists $build_dir/$db_file]} {
    error "$build_dir/$db_file does not exist"
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The clock-pin slew limit holds at TT, which the flow itself never loads,
# so the platform's typical views are read here as they are installed
set liberty_typical {}
foreach vt $vt_tags {
    set name [dict get $vt_names $vt]
    lappend liberty_typical \
        $platform_dir/lib/NLDM/asap7sc7p5t_AO_${name}_TT_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${name}_TT_nldm_220122.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_OA_${name}_TT_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${name}_TT_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${name}_TT_nldm_220123.lib
}

read_db $build_dir/$db_file
define_corners slow typical fast
foreach corner {slow typical fast} libs [list $liberty_slow $liberty_typical $liberty_fast] {
    foreach lib [concat $libs $liberty_macro] {
        read_liberty -corner $corner $lib
    }
}
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_layer_parasitics

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $rc_rules
    set parasitics extracted
} else {
    set_wire_rc -clock -layer $place(clock_wire_layer)
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ----------------------------------------------------------------------------
# Gated and free registers
# ----------------------------------------------------------------------------

# A register is gated when a clock gate stands anywhere between it and the
# port; buffers and inverters of the tree are passed through
proc clock_gates_above {iterm} {
    set gates {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [$net getBTermCount] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lappend gates [$inst getName]
            set input [$inst findITerm CLK]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set input [$inst findITerm A]
        } else {
            error "[$inst getName] ($master) drives clock net [$net getName]"
        }
        set net [$input getNet]
    }
    return $gates
}

set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict size $latencies]} {
    error "$db_file: no register has a propagated clock arrival, so there is no tree"
}

set gated_of {}
foreach clock {clk ctrl_clk} {
    if {![dict exists $latencies $clock]} {
        error "$db_file: $clock reaches no register"
    }
    set direct 0
    dict for {pin corners} [dict get $latencies $clock] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[$iterm getNet] getBTermCount]} {
            incr direct
        }
        set gates [clock_gates_above $iterm]
        dict set gated_of $clock $pin [expr {[llength $gates] > 0}]
        foreach gate $gates {
            set gate_names($gate) 1
        }
    }
    if {$direct > 1} {
        error "$db_file: $clock drives $direct registers from its pin with no tree between"
    }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

set clock_ports [get_ports {clk ctrl_clk}]
set port_cells [port_register_cells]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set corner_names {slow SS typical TT fast FF}
set period [dict create clk 909.0 ctrl_clk 1818.0]
foreach clock {clk ctrl_clk} {
    dict set period $clock [expr {1e12 * [[sta::find_clock $clock] period]}]
}

proc summary {values} {
    set sorted [lsort -real $values]
    set low    [lindex $sorted 0]
    set high   [lindex $sorted end]
    set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "%6d %7.1f %7.1f %7.1f %7.1f" [llength $values] $low $mean $high [expr {$high - $low}]]
}

set lines {}
lappend lines "Clock arrivals on $db_file, parasitics from $parasitics"
lappend lines [format "%d clock gates above the registers" [array size gate_names]]
lappend lines ""
lappend lines [format "%-9s %-6s %-6s %6s %7s %7s %7s %7s" clock corner sinks count min mean max spread]

set port_lines {}
foreach clock {clk ctrl_clk} {
    set pins [dict get $latencies $clock]
    foreach corner {slow fast typical} {
        set all {}
        set gated {}
        set free {}
        dict for {pin corners} $pins {
            set time [expr {1e12 * [dict get $corners $corner]}]
            lappend all $time
            if {[dict get $gated_of $clock $pin]} {
                lappend gated $time
            } else {
                lappend free $time
            }
        }
        set label [dict get $corner_names $corner]
        foreach group {free gated all} {
            if {[llength [set $group]]} {
                lappend lines [format "%-9s %-6s %-6s %s" $clock $label $group [summary [set $group]]]
            }
        }
        if {[llength $gated] && [llength $free]} {
            set difference [expr {([tcl::mathop::+ {*}$gated] / [llength $gated]) - ([tcl::mathop::+ {*}$free] / [llength $free])}]
            lappend lines [format "%-9s %-6s gated mean after free by %.1f ps" $clock $label $difference]
        }

        # Registers at ports against the band of the mean
        set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
        set band [expr {max(0.05 * [dict get $period $clock], 30.0)}]
        set worst 0.0
        set worst_pin ""
        set over 0
        set count 0
        dict for {pin corners} $pins {
            if {![dict exists $port_cells [get_full_name [$pin instance]]]} {
                continue
            }
            incr count
            set off [expr {abs(1e12 * [dict get $corners $corner] - $mean)}]
            if {$off > $band} {
                incr over
            }
            if {$off > $worst} {
                set worst $off
                set worst_pin [get_full_name $pin]
            }
        }
        lappend port_lines [format "%-9s %-6s %4d port registers, %3d over %.1f ps, worst %.1f ps at %s" \
            $clock $label $count $over $band $worst $worst_pin]
    }
    lappend lines ""
}

lappend lines {*}$port_lines
lappend lines ""

# Clock-pin slew at TT
set limit 60.0
set scenes [list [sta::find_scene typical]]
foreach clock {clk ctrl_clk} {
    set worst 0.0
    set worst_pin ""
    set over 0
    set count 0
    dict for {pin corners} [dict get $latencies $clock] {
        set vertex [lindex [$pin vertices] 0]
        set slew 0.0
        foreach edge {rise fall} {
            set slew [expr {max($slew, [string trim [$vertex slew_scenes_string $edge $scenes max 0 2]])}]
        }
        incr count
        if {$slew > $limit} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    lappend lines [format "%-9s clock-pin slew at TT %.1f ps at %s, %d of %d pins over %.0f ps" \
        $clock $worst $worst_pin $over $count $limit]
}

# Macro clock pins
lappend lines ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
            continue
        }
        set pin    [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set vertex [lindex [$pin vertices] 0]
        set times  [::clock_arrival::at_vertex $vertex rise 1]
        foreach clock [dict keys $times] {
            set slow [expr {1e12 * [dict get $times $clock slow]}]
            set fast [expr {1e12 * [dict get $times $clock fast]}]
            lappend lines [format "Macro %-52s %-8s SS %6.1f FF %6.1f ps" [get_full_name $pin] $clock $slow $fast]
        }
    }
}

file mkdir $build_dir/reports
set report_file $build_dir/reports/clock_[file rootname $db_file].rpt
set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
puts "Wrote $report_file"
