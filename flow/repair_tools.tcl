# ============================================================================
# repair_tools.tcl    Repair, reroute and check of a routed database
# ============================================================================

set ::clock_tree_built 1

source flow/load_backend.tcl
source flow/settings_repair.tcl
source flow/route_tools.tcl

# Each step runs in a session of its own, given the procedures below, and
# this one holds no database: extraction rewrites every wire of the
# database that it reads, and the router's 16 GB would add to the 4 GB of
# timing data
proc run_session {name command output} {
    set start   [clock seconds]
    set script  $::build_dir/$name.tcl
    set channel [open $script w]
    puts $channel "set ::clock_tree_built 1"
    puts $channel "source flow/load_backend.tcl"
    puts $channel "source flow/settings_repair.tcl"
    puts $channel "source flow/route_tools.tcl"
    puts $channel [list array set ::repair [array get ::repair]]
    puts $channel [list set ::repair_name $::repair_name]
    foreach procedure $::session_procs {
        puts $channel [list proc $procedure [info args $procedure] [info body $procedure]]
    }
    puts $channel $command
    close $channel
    file delete $output
    set log $::build_dir/logs/$name.log
    if {[catch {exec [info nameofexecutable] -no_init -no_splash -threads $::threads -exit $script >& $log}]} {
        puts [exec tail -n 20 $log]
        error "$name failed, see $log"
    }
    if {![file exists $output]} {
        error "$name wrote no $output, see $log"
    }
    set channel [open $log]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^(Figures|Changed|Clock|Router|SLVT) } $line]} {
            puts $line
        }
    }
    close $channel
    puts [format "Step %-22s %6.1f min" $name [expr {([clock seconds] - $start) / 60.0}]]
}

set session_procs {}
proc session_proc {name arguments body} {
    lappend ::session_procs $name
    proc $name $arguments $body
}

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

session_proc extract_spef {db_file spef_file} {
    read_db $::build_dir/$db_file
    foreach {layer ohms} $::repair(cut_resistance) {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::repair(extraction_rules)
    write_spef $::build_dir/$spef_file
}

session_proc count_violators {corner kind} {
    sta::redirect_string_begin
    report_check_types -$kind -violators -scenes $corner -max_count 1000000 -no_line_splits
    return [regexp -all {VIOLATED} [sta::redirect_string_end]]
}

session_proc report_figures {label} {
    foreach corner {slow fast} {
        puts [format "Figures %-9s %-4s setup %7.1f ps %7.1f ns  hold %6.1f ps %6.1f ns  slew %4d  cap %3d" \
            $label $corner \
            [sta::worst_slack -max -corner $corner] [expr {[sta::total_negative_slack -max -corner $corner] / 1000}] \
            [sta::worst_slack -min -corner $corner] [expr {[sta::total_negative_slack -min -corner $corner] / 1000}] \
            [count_violators $corner max_slew] [count_violators $corner max_capacitance]]
    }
}

# Worst slew at the clock pins of registers over both corners
session_proc report_clock_pin_slew {label} {
    set worst 0.0
    set where {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[catch {get_property $pin slew_max_rise} slew]} {
            puts "Clock pin slew not read: $slew"
            return
        }
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
            set where [get_full_name $pin]
        }
    }
    puts [format "Clock pin slew %-9s %8.1f at %s" $label $worst $where]
}

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------

# Routed length of a net and the box of its wires, in database units
session_proc wire_extent {net} {
    set iterator [odb::dbWirePathItr]
    set path     [odb::dbWirePath]
    set shape    [odb::dbWirePathShape]
    set length   0
    set box      {}
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set rect [$shape cget -shape]
            if {[$rect isVia]} {
                continue
            }
            incr length [$rect getLength]
            if {![llength $box]} {
                set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            } else {
                lassign $box x0 y0 x1 y1
                set box [list [expr {min($x0, [$rect xMin])}] [expr {min($y0, [$rect yMin])}] \
                    [expr {max($x1, [$rect xMax])}] [expr {max($y1, [$rect yMax])}]]
            }
        }
    }
    return [list $length $box]
}

# How far a box reaches beyond the box of the net's pins, in database units
session_proc beyond_pins {net box} {
    set pins [$net getTermBBox]
    lassign $box x0 y0 x1 y1
    return [expr {max(0, [$pins xMin] - $x0, [$pins yMin] - $y0, $x1 - [$pins xMax], $y1 - [$pins yMax])}]
}

# A net that drives a clock buffer feeds a whole subtree. The buffers that
# this repair puts in front of single registers do not count, or a second
# repair of the same layout (the ECO's) takes their leaf nets for trunks and
# buffers every register on them.
session_proc clock_trunk {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
                && ![regexp {^clkbuf_(port_delay|trunk_sink)} [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# A clock net whose wires leave its pins' box by more than the limit was
# routed around a blockage that is no longer there, and is routed again.
# A root or trunk net is routed again only if its loads break the slew
# limit, because a shorter route moves the latency of every register below
# it and the port registers' band is tight.
session_proc clock_detours {slow_trunks} {
    set block [ord::get_db_block]
    set limit [expr {round($::repair(clock_detour) * [$block getDbUnitsPerMicron])}]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
            continue
        }
        if {[clock_trunk $net] && [$net getName] ni $slow_trunks} {
            continue
        }
        lassign [wire_extent $net] length box
        set beyond [beyond_pins $net $box]
        if {$beyond > $limit} {
            set pins [$net getTermBBox]
            puts [format "Clock net %s: %.1f um of wire over pins %.1f um apart, %.1f um beyond them" \
                [$net getName] [expr {$length / 1000.0}] \
                [expr {([$pins dx] + [$pins dy]) / 1000.0}] [expr {$beyond / 1000.0}]]
            lappend found $net
        }
    }
    return $found
}

session_proc guide_reach {net} {
    set box {}
    foreach guide [$net getGuides] {
        set rect [$guide getBox]
        if {![llength $box]} {
            set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [$rect xMin])}] [expr {min($y0, [$rect yMin])}] \
                [expr {max($x1, [$rect xMax])}] [expr {max($y1, [$rect yMax])}]]
        }
    }
    return [expr {[llength $box] ? [beyond_pins $net $box] / 1000.0 : -1}]
}

# Root and trunk clock nets with a load over the slew limit, on extracted
# parasitics, one name a line
session_proc write_slow_trunks {file_name} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -max_count 1000000 -no_line_splits
    set text [sta::redirect_string_end]
    set names {}
    set read  0
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        incr read
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "slew report names no pin: $line"
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {[$net getSigType] eq "CLOCK" && [clock_trunk $net] && [$net getName] ni $names} {
            lappend names [$net getName]
        }
    }
    if {$read != [regexp -all {VIOLATED} $text]} {
        error "slew report: $read of [regexp -all {VIOLATED} $text] violations read"
    }
    set channel [open $file_name w]
    foreach name $names {
        puts $channel $name
    }
    close $channel
    puts "Clock trunks over the slew limit: [llength $names] [join $names]"
}

# A register hung directly on a trunk net sits at the end of that net's
# longest wire, and its clock pin inherits the wire's slew (R7:
# tags_miss_rst_n, 100 um from its trunk buffer, 109 ps at TT against 60).
# Each such register gets a clock buffer of its own beside it.
session_proc buffer_trunk_registers {} {
    set block [ord::get_db_block]
    set sinks {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![clock_trunk $net]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(DFF|SDF|ASYNC_DFF)} [[[$iterm getInst] getMaster] getName]]} {
                lappend sinks $iterm
            }
        }
    }
    foreach iterm $sinks {
        set name [$iterm getName]
        set pin  [sta::find_pin [string map {\\ {}} $name]]
        if {$pin eq "NULL" || $pin eq ""} {
            set pin [sta::find_pin $name]
        }
        if {$pin eq "NULL" || $pin eq ""} {
            error "no timing pin for $name"
        }
        set box   [$iterm getBBox]
        set units [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $::repair(trunk_sink_buffer) -load_pins $pin \
            -location [list [expr {double([$box xCenter]) / $units}] [expr {double([$box yCenter]) / $units}]] \
            -buffer_name clkbuf_trunk_sink -net_name clknet_trunk_sink
        [$iterm getNet] setSigType CLOCK
        puts "Clock sink $name on a trunk net: buffered"
    }
    return [llength $sinks]
}

# Port budgets count from the mean register arrival, and a register on a
# port path must arrive within the band of that mean at every corner (5% of
# the period or 30 ps). A port register that arrives early by more than the
# band less a margin gets clock buffers in front of its clock pin, one a
# round until it is inside (R7: four u_l2_port registers 45.7 ps early at
# SS against 45.45; R9: u_l2_port registers up to 72 ps early, 53 ps after
# one BUFx2). A late one can not be mended here and is only named.
session_proc port_register_offsets {port_cells} {
    set offsets {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        if {![info exists ::port_means($clock)]} {
            set times {}
            dict for {pin corners} $pins {
                dict for {corner time} $corners {
                    dict lappend times $corner [expr {1e12 * $time}]
                }
            }
            set ::port_means($clock) [dict map {corner values} $times {
                expr {[tcl::mathop::+ {*}$values] / [llength $values]}
            }]
        }
        set band [expr {max(0.05e12 * [[sta::find_clock $clock] period], 30.0)}]
        dict for {pin corners} $pins {
            if {![dict exists $port_cells [get_full_name [$pin instance]]]} {
                continue
            }
            set ahead  -1e9
            set behind -1e9
            dict for {corner time} $corners {
                set mean   [dict get $::port_means($clock) $corner]
                set ahead  [expr {max($ahead, $mean - 1e12 * $time)}]
                set behind [expr {max($behind, 1e12 * $time - $mean)}]
            }
            dict set offsets [get_full_name $pin] [list $pin $band $ahead $behind]
        }
    }
    return $offsets
}

session_proc delay_early_port_registers {} {
    set port_cells [port_register_cells]
    set units      [[ord::get_db_block] getDbUnitsPerMicron]
    set limit      [expr {-$::repair(port_band_margin)}]
    set first      {}
    set delayed    {}
    for {set round 1} {$round <= $::repair(port_delay_stages) + 1} {incr round} {
        set early {}
        dict for {name offset} [port_register_offsets $port_cells] {
            lassign $offset pin band ahead behind
            if {$round == 1} {
                dict set first $name $ahead
            }
            if {$ahead > $band + $limit} {
                lappend early $pin
            } elseif {$round == 1 && $behind > $band + $limit} {
                puts [format "Clock port register %s late by %.1f ps (band %.1f ps)" $name $behind $band]
            }
            if {$round > 1 && [dict exists $delayed $name]} {
                dict set delayed $name [list [lindex [dict get $delayed $name] 0] $ahead]
            }
        }
        if {![llength $early] || $round > $::repair(port_delay_stages)} {
            break
        }
        foreach pin $early {
            set iterm [sta::sta_to_db_pin $pin]
            set box   [$iterm getBBox]
            insert_buffer -buffer_cell $::repair(port_delay_buffer) -load_pins $pin \
                -location [list [expr {double([$box xCenter]) / $units}] [expr {double([$box yCenter]) / $units}]] \
                -buffer_name clkbuf_port_delay -net_name clknet_port_delay
            [$iterm getNet] setSigType CLOCK
            set name [get_full_name $pin]
            set count [expr {[dict exists $delayed $name] ? [lindex [dict get $delayed $name] 0] + 1 : 1}]
            dict set delayed $name [list $count {}]
        }
    }
    dict for {name figures} $delayed {
        lassign $figures count ahead
        puts [format "Clock port register %s early by %.1f ps: %d buffers, early by %.1f ps after" \
            $name [dict get $first $name] $count $ahead]
    }
    foreach pin $early {
        puts [format "Clock port register %s still early after %d buffers" [get_full_name $pin] $::repair(port_delay_stages)]
    }
    return [dict size $delayed]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Logic cells and those of them in SLVT, counted as route_vt counts them
session_proc count_slvt {} {
    set cells 0
    set slvt  0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
                || [string match DECAP* $name] || [string match FILLER* $name]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }
    return [list $cells $slvt]
}

# A change of threshold voltage keeps the footprint and the pins, so such a
# cell keeps its place and its wires
session_proc cell_state {inst} {
    set master [regsub {_(L|R|SL)$} [[$inst getMaster] getName] {}]
    return [list [$inst getLocation] [$inst getOrient] $master]
}

session_proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

session_proc repair_database {db_in spef_in db_out} {
    global place repair route scan
    open_routed_corners $db_in $spef_in 1
    set_routing_limits
    foreach {layer adjustment} $route(adjustments) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    report_figures swapped
    report_clock_pin_slew swapped
    write_slow_trunks $::build_dir/${::repair_name}_slow_trunks.txt
    report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 \
        -fields {slew cap fanout} > $::build_dir/reports/${::repair_name}_setup_before.txt

    # On a routed design repair_timing estimates the nets that it changes
    # from global routes, which it rebuilds from this database with pins
    # missing (GRT-0703, RSZ-0074), so it is made to keep the placement
    # estimates
    rename ::design_is_routed ::design_is_routed_checked
    proc ::design_is_routed {args} {
        return 0
    }

    # Cells and net pins as routed
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [cell_state $inst] [[$inst getMaster] getName]]
    }
    set pins {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set pins [$net getName] [net_pins $net]
        }
    }

    # No threshold voltage changes from here on: the global router destroys
    # the wires of every net on a swapped cell, though a swap keeps the pins.
    # The Vt swap of route_vt has already taken the share up to its limit.
    global_route -start_incremental
    buffer_trunk_registers
    delay_early_port_registers

    # Slew and capacitance
    unset_case_analysis [get_ports $scan(enable_port)]
    repair_design \
        -slew_margin     $repair(slew_margin) \
        -cap_margin      $repair(cap_margin) \
        -max_utilization $place(max_utilization)
    set_case_analysis 0 [get_ports $scan(enable_port)]

    # Setup without Vt swaps, by sizing first
    repair_timing -setup \
        -setup_margin    $repair(setup_margin) \
        -repair_tns      $place(repair_tns) \
        -max_utilization $place(max_utilization) \
        -max_iterations  $repair(setup_iterations) \
        {*}$repair(setup_skip) -skip_vt_swap -skip_crit_vt_swap

    # Buffering only where sizing left a path under the margin
    if {[sta::worst_slack -max -corner slow] < $repair(setup_margin)} {
        report_figures sized
        repair_timing -setup \
            -setup_margin    $repair(setup_margin) \
            -repair_tns      $place(repair_tns) \
            -max_utilization $place(max_utilization) \
            -max_iterations  $repair(setup_iterations) \
            {*}$repair(buffer_skip) -skip_vt_swap -skip_crit_vt_swap
    }

    # Hold at both corners, scan paths included
    repair_hold \
        -hold_margin        $repair(hold_margin) \
        -max_utilization    $place(max_utilization) \
        -max_buffer_percent $repair(hold_buffer_percent)

    # Sizing may pick SLVT masters, and route_vt's ceiling still holds
    lassign [count_slvt] cells_logic cells_slvt
    puts [format "SLVT %d of %d cells, %.1f%% (at most %.1f%%)" $cells_slvt $cells_logic \
        [expr {100.0 * $cells_slvt / $cells_logic}] [expr {100.0 * $place(slvt_swap_share)}]]
    if {$cells_slvt > $place(slvt_swap_share) * $cells_logic} {
        error "SLVT share above [expr {100.0 * $place(slvt_swap_share)}]%"
    }
    report_figures estimated
    report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 \
        -fields {slew cap fanout} > $::build_dir/reports/${::repair_name}_setup_estimated.txt

    # Only new and resized cells may move. With keep_origins (the ECO) a
    # resized cell keeps its origin too, and takes back its size where the
    # new one does not fit there.
    if {$repair(keep_origins)} {
        set sizes {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $cells $name] && [lindex [dict get $cells $name] 1] ne [[$inst getMaster] getName]} {
                dict set sizes $name [lindex [dict get $cells $name] 1]
            }
        }
        puts "Changed cells: [fit_at_origin $sizes $cells] sized up beyond their free sites, taken back"
    }
    set added   0
    set resized 0
    set changed_cells {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} {
            incr added
            dict set changed_cells $name 1
        } elseif {[lindex [dict get $cells $name] 0] ne [cell_state $inst]} {
            incr resized
            dict set changed_cells $name 1
            if {$repair(keep_origins) && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect

    # A net keeps its wires only if it has the same pins, on cells that
    # neither moved nor changed size
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set name [$net getName]
        set keep [expr {[dict exists $pins $name] && [dict get $pins $name] eq [net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {$keep && [dict exists $changed_cells [[$iterm getInst] getName]]} {
                set keep 0
            }
        }
        if {!$keep} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }

    global_route -end_incremental -congestion_report_file $::build_dir/reports/${::repair_name}_congestion.rpt

    set unrouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
            if {![llength [$net getGuides]]} {
                error "net [$net getName] has neither wires nor guides"
            }
        }
    }
    puts "Changed cells: $added added, $resized resized"
    puts "Changed nets: $destroyed with wires destroyed, $unrouted to route"

    rename ::design_is_routed {}
    rename ::design_is_routed_checked ::design_is_routed
    save_stage $db_out
}

# The global router takes long detours round crowded regions: the clock
# nets of the descriptor registers go round the FIFO macros, and in the
# incremental route the nets of new slew buffers were up to five times
# their pins' span. Such a net is given guides of its own over its pins'
# box, and a routed clock net of that kind loses its wires first.
session_proc guide_detours {db_in db_out} {
    read_db $::build_dir/$db_in
    set block [ord::get_db_block]
    set channel [open $::build_dir/${::repair_name}_slow_trunks.txt]
    set slow_trunks [split [string trim [read $channel]] "\n"]
    close $channel
    set detours [clock_detours $slow_trunks]
    foreach net $detours {
        odb::dbWire_destroy [$net getWire]
        guide_pins_box $net $::repair(clock_guide_layers) $::repair(clock_pin_layers)
        puts [format "Clock net %s: %d guides, %.1f um beyond its pins" \
            [$net getName] [llength [$net getGuides]] [guide_reach $net]]
    }
    set signals 0
    set routed  0
    set limit   [expr {round($::repair(signal_detour) * [$block getDbUnitsPerMicron])}]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            lassign [wire_extent $net] length box
            if {[beyond_pins $net $box] > $limit} {
                odb::dbWire_destroy [$net getWire]
                guide_pins_box $net $::repair(signal_guide_layers) $::repair(signal_pin_layers)
                incr routed
            }
        } elseif {[llength [$net getGuides]] && [guide_reach $net] > $::repair(signal_detour)} {
            guide_pins_box $net $::repair(signal_guide_layers) $::repair(signal_pin_layers)
            incr signals
        }
    }
    puts "Changed nets: [llength $detours] clock nets to route again, $signals signal nets with guides over their pins"
    puts "Changed nets: $routed routed signal nets to route again over their pins"
    save_stage $db_out
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router names pins without the escapes that the database keeps
session_proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    foreach form [list [string map {\\ {}} $name] [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] {
        if {$inst eq "NULL"} {
            set inst [$block findInst $form]
        }
    }
    return $inst
}

# Wires of every signal net on the given cells
session_proc destroy_cell_wires {names} {
    set count 0
    foreach name $names {
        set inst [find_inst $name]
        if {$inst eq "NULL"} {
            puts "Router: no cell $name"
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr count
            }
        }
    }
    return $count
}

# The router can stop on a pin of an untouched net that has lost its
# access point (DRT-1231). The nets of that pin's cell then start
# unrouted, and the router runs again in a session of its own.
session_proc route_detailed {db_in db_out fresh_cells} {
    read_db $::build_dir/$db_in
    set_routing_layers -signal $::routing(signal_bottom)-$::routing(signal_top) \
        -clock $::routing(clock_bottom)-$::routing(signal_top)
    puts "Router starts with [destroy_cell_wires $fresh_cells] nets of [llength $fresh_cells] cells unrouted"
    set start [clock seconds]
    detailed_route \
        -droute_end_iter $::route(iterations) \
        -output_drc      $::build_dir/reports/${::repair_name}_drc.rpt \
        -verbose 1
    puts [format "Router took %.1f min, %d violations" \
        [expr {([clock seconds] - $start) / 60.0}] [detailed_route_num_drvs]]
    save_stage $db_out
}

# The router of another run may hold 16 GB
proc wait_for_memory {} {
    set start [clock seconds]
    while {[lindex [regexp -inline {Mem:\s+\S+\s+\S+\s+\S+\s+\S+\s+\S+\s+(\d+)} [exec free -g]] 1] < $::repair(route_free_gb)} {
        if {[clock seconds] - $start > 60 * $::repair(route_wait_minutes)} {
            error "less than $::repair(route_free_gb) GB free after $::repair(route_wait_minutes) minutes"
        }
        after 60000
    }
}

# ----------------------------------------------------------------------------
# Check on the routed result
# ----------------------------------------------------------------------------

session_proc check_database {db_file spef_file} {
    open_routed_corners $db_file $spef_file 1
    report_figures repaired
    report_clock_pin_slew repaired
    lassign [count_slvt] cells_logic cells_slvt
    puts [format "SLVT %d of %d cells, %.1f%%" $cells_slvt $cells_logic [expr {100.0 * $cells_slvt / $cells_logic}]]
    foreach net [clock_detours {}] {
        puts "Clock net [$net getName] still leaves its pins' box"
    }
    set reports $::build_dir/reports/$::repair_name
    report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > ${reports}_setup_paths.txt
    report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > ${reports}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${reports}_electrical.txt
}

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# Repair of db_in on spef_in into ${prefix}repaired.odb and its SPEF; the
# sessions and reports take the name in ::repair_name
proc repair_routed {db_in spef_in prefix} {
    set name    $::repair_name
    set global  ${prefix}repair_global.odb
    set guided  ${prefix}repair_guided.odb
    set out     ${prefix}repaired.odb
    set spef    ${prefix}repaired.spef
    run_session ${name}_change [list repair_database $db_in $spef_in $global] $::build_dir/$global
    run_session ${name}_guides [list guide_detours $global $guided] $::build_dir/$guided

    # The router loop ends on the database that it writes, so an earlier
    # run's database is removed first
    file delete $::build_dir/$out $::build_dir/$spef
    set fresh_cells $::repair(route_fresh_cells)
    for {set attempt 1} {![file exists $::build_dir/$out]} {incr attempt} {
        if {$attempt > $::repair(route_attempts)} {
            error "router stopped in each of $::repair(route_attempts) attempts"
        }
        wait_for_memory
        set session ${name}_detail_$attempt
        if {[catch {run_session $session [list route_detailed $guided $out $fresh_cells] \
                $::build_dir/$out} message]} {
            set channel [open $::build_dir/logs/$session.log]
            set log [read $channel]
            close $channel
            if {![regexp {DRT-1231\]\s+Pin\s+(\S+)/[^/\s]+\s+does not have access} $log -> inst_name]} {
                error $message
            }
            puts "Router attempt $attempt stopped with DRT-1231 at $inst_name"
            lappend fresh_cells $inst_name
        }
    }

    run_session ${name}_extract [list extract_spef $out $spef] $::build_dir/$spef
    run_session ${name}_check   [list check_database $out $spef] $::build_dir/reports/${name}_electrical.txt
}
