# ============================================================================
# b_last_paths.tcl    Derivative B's last setup and hold paths
# ============================================================================

# The last stage of B's layout, after the flow's finish. The flow's own
# timing after its route repair reads B's macro input paths some 60 ps from
# the sign-off's, so this round times the finished database (ECO_DB) with
# an extraction of that database alone (ECO_SPEF, from
# eco/b_paths_extract.tcl), made as the sign-off makes its own: same rules,
# one corner per session. It then mends every endpoint under the flow's
# repair margins:
# - hold at FF, with a delay cell on its own branch in front of the load
#   pin, where setup at SS has room for it;
# - setup at SS, by Vt swaps of the flow's own routine first, which keep
#   footprint and pins, and by sizing only where they do not suffice.
# Changed cells are legalised with all others locked, and only changed nets
# are routed again, those of Vt-swapped cells included, since the
# incremental route of this session takes their wires away. The clock
# network is not touched.

set ::clock_tree_built 1

source flow/load_backend.tcl
source flow/settings_repair.tcl

set reports   $build_dir/reports
set db_in     $::env(ECO_DB)
set spef_file $::env(ECO_SPEF)
set start     [clock seconds]
file mkdir $reports

proc elapsed {label} {
    puts [format "Time %-24s %6.1f min" $label [expr {([clock seconds] - $::start) / 60.0}]]
}

# ----------------------------------------------------------------------------
# Database and its parasitics
# ----------------------------------------------------------------------------

read_db $db_in
set block [ord::get_db_block]
set db    [ord::get_db]
read_corner_libraries
set_layer_parasitics
set_routing_limits
foreach {layer adjustment} $route(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

set fill_cells {}
foreach cell $route(fill_cells) {
    foreach vt $vt_tags {
        lappend fill_cells [regsub {_R$} $cell _$vt]
    }
}
remove_fillers

# The parasitics are read once the incremental route has begun, as in the
# kit-update ECO: read before it, the estimates of changed nets stopped
# with EST-0104
global_route -start_incremental

# Nets that the ECO changes get placement estimates, the others keep the
# extracted parasitics. The kit has one set of extraction rules, so both
# corners read the same SPEF. The SDC follows the SPEF, since its port
# delays count from the mean register arrival.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $spef_file
}
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set timing_report [timing_figures "start, extracted"]
elapsed "read"

# Cells and net pins as routed
proc cell_state {inst} {
    return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [cell_state $inst]
}
set start_pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_pins [$net getName] [net_pins $net]
    }
}

# ----------------------------------------------------------------------------
# Endpoints under the margins
# ----------------------------------------------------------------------------

proc slack_ps {pin kind corner} {
    set ends [sta::find_timing_paths -to $pin -path_delay $kind -corner $corner]
    if {![llength $ends]} {
        return 1e9
    }
    return [expr {1e12 * [[lindex $ends 0] slack]}]
}

# Endpoint pins under a slack limit in ps, the Liberty time unit that the
# timer takes, as timing objects, since their names hold brackets
proc endpoints_under {kind corner limit} {
    set pins [dict create]
    foreach end [sta::find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $limit] {
        dict set pins [get_full_name [$end pin]] [$end pin]
    }
    return $pins
}

set hold_ends  [endpoints_under min fast $repair(hold_margin)]
set setup_ends [endpoints_under max slow $place(slvt_swap_slack)]
puts [format "Under margin: %d hold endpoints at FF below %s ps, %d setup endpoints at SS below %s ps" \
    [dict size $hold_ends] $repair(hold_margin) [dict size $setup_ends] $place(slvt_swap_slack)]
dict for {name pin} $setup_ends {
    puts [format "Setup %s: %.1f ps at SS before" $name [slack_ps $pin max slow]]
}

# On a routed database repair_timing and the estimates would rebuild the
# changed nets from global routes with pins missing (GRT-0703), so they
# take placement estimates, as in the repair after routing
rename ::design_is_routed ::design_is_routed_checked
proc ::design_is_routed {args} {
    return 0
}

# ----------------------------------------------------------------------------
# Hold delays
# ----------------------------------------------------------------------------

# Candidates from the smallest delay up. The delay cells are barred from
# the flow's other repairs and serve here as in its hold repair; no xp33
# cell is among them.
set hold_cells {
    BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
    HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R
    HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
}
unset_dont_use [get_lib_cells $cts(hold_cells)]

# The smallest cell of the list adds 40 to 50 ps at SS to a macro's data
# input and 10 to 20 ps to a register's, so an endpoint takes a delay cell
# only where setup at SS has this much more than the setup margin. A cell
# once inserted stays, so this room keeps the smallest one from taking
# setup under its margin.
set hold_setup_room(macro)    50
set hold_setup_room(register) 25

# A delay cell for a macro pin stands just outside the macro's edge
# beside that pin, and elsewhere at the load pin
proc delay_location {iterm} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set pin   [$iterm getBBox]
    set x     [$pin xCenter]
    set y     [$pin yCenter]
    set inst  [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box  [$inst getBBox]
        set step [expr {round(2.0 * $units)}]
        if {$x - [$box xMin] <= [$box xMax] - $x} {
            set x [expr {[$box xMin] - $step}]
        } else {
            set x [expr {[$box xMax] + $step}]
        }
    }
    return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

proc estimate_inst_nets {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            if {[catch {est::estimate_parasitic_net [sta::find_net [$net getName]]} message]} {
                puts "No estimate for [$net getName]: $message"
            }
        }
    }
}

proc set_delay_cell {inst cell} {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$cell] 0]
    estimate_inst_nets $inst
}

# Every endpoint under the hold margin with room takes the smallest cell at
# once. Then, round by round with one timing update each, an endpoint still
# under the margin takes the next cell of the list, and one whose setup
# falls under its margin goes back a cell and stays there. Returns the new
# cells.
set hold_index 0
proc mend_hold {} {
    global repair hold_cells hold_setup_room hold_index
    set added {}
    set state_of [dict create]
    dict for {name pin} [endpoints_under min fast $repair(hold_margin)] {
        set before       [slack_ps $pin min fast]
        set setup_before [slack_ps $pin max slow]
        set iterm        [sta::sta_to_db_pin $pin]
        set load         [expr {[[[$iterm getInst] getMaster] isBlock] ? "macro" : "register"}]
        if {$setup_before < $repair(setup_margin) + $hold_setup_room($load)} {
            puts [format "Hold %s: %.1f ps at FF, left as it is, with setup %.1f ps at SS" $name $before $setup_before]
            continue
        }
        incr hold_index
        insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $pin \
            -location [delay_location $iterm] \
            -buffer_name eco_hold_$hold_index -net_name eco_hold_net_$hold_index
        set inst [[[$iterm getNet] getFirstOutput] getInst]
        estimate_inst_nets $inst
        lappend added [$inst getName]
        dict set state_of $name [dict create pin $pin inst $inst step 0 done 0 before $before setup_before $setup_before]
    }

    set last_step [expr {[llength $hold_cells] - 1}]
    for {set round 1} {$round <= [llength $hold_cells]} {incr round} {
        sta::delays_invalid
        set changed 0
        dict for {name state} $state_of {
            if {[dict get $state done]} {
                continue
            }
            set pin   [dict get $state pin]
            set inst  [dict get $state inst]
            set step  [dict get $state step]
            set hold  [slack_ps $pin min fast]
            set setup [slack_ps $pin max slow]
            if {$setup < $repair(setup_margin) && $step > 0} {
                incr step -1
                set_delay_cell $inst [lindex $hold_cells $step]
                dict set state_of $name step $step
                dict set state_of $name done 1
                incr changed
            } elseif {$hold >= $repair(hold_margin) || $setup < $repair(setup_margin) || $step == $last_step} {
                dict set state_of $name done 1
            } else {
                incr step
                set_delay_cell $inst [lindex $hold_cells $step]
                dict set state_of $name step $step
                incr changed
            }
        }
        if {!$changed} {
            break
        }
    }
    sta::delays_invalid

    set short {}
    dict for {name state} $state_of {
        set pin   [dict get $state pin]
        set hold  [slack_ps $pin min fast]
        set setup [slack_ps $pin max slow]
        puts [format "Hold %s: %s, hold %.1f to %.1f ps at FF, setup %.1f to %.1f ps at SS" \
            $name [lindex $hold_cells [dict get $state step]] [dict get $state before] $hold \
            [dict get $state setup_before] $setup]
        if {$hold < $repair(hold_margin)} {
            lappend short $name
        }
    }
    puts "Hold delays: [llength $added] added, [llength $short] still under the margin: [join $short]"
    return $added
}

set hold_added [mend_hold]
set_dont_use [get_lib_cells $cts(hold_cells)]
lappend timing_report {*}[timing_figures "after hold delays"]
elapsed "hold delays"

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# The new delay cells keep their size and Vt
foreach name $hold_added {
    [$block findInst $name] setDoNotTouch 1
}

# The flow's own Vt swap after routing takes every endpoint under
# place(slvt_swap_slack) at SS and keeps footprint and pins; it leaves
# cells with little hold slack as they are. With the incremental route
# open, a swapped cell's nets lose their wires and are routed again below.
source flow/vt_swap.tcl
lappend timing_report {*}[timing_figures "after Vt swap"]
elapsed "Vt swap"

# Sizing only where the swaps leave setup under its margin, first without
# a change of threshold voltage, then with one
if {[sta::worst_slack -max -corner slow] < 1e-12 * $repair(setup_margin)} {
    repair_timing -setup \
        -setup_margin    $repair(setup_margin) \
        -repair_tns      $place(repair_tns) \
        -max_utilization $place(max_utilization) \
        -max_iterations  $repair(setup_iterations) \
        {*}$repair(setup_skip) -skip_vt_swap -skip_crit_vt_swap
    lappend timing_report {*}[timing_figures "after sizing"]
    if {[sta::worst_slack -max -corner slow] < 1e-12 * $repair(setup_margin)} {
        repair_timing -setup \
            -setup_margin    $repair(setup_margin) \
            -repair_tns      $place(repair_tns) \
            -max_utilization $place(max_utilization) \
            -max_iterations  $repair(setup_iterations) \
            {*}$repair(setup_skip)
        lappend timing_report {*}[timing_figures "after sizing with Vt"]
    }
}
foreach name $hold_added {
    [$block findInst $name] setDoNotTouch 0
}
dict for {name pin} $setup_ends {
    puts [format "Setup %s: %.1f ps at SS after" $name [slack_ps $pin max slow]]
}
check_slvt_share
elapsed "setup"

# The swaps speed up paths whose hold the first round did not see, and give
# setup room to endpoints that it had to leave, so hold is mended once more
unset_dont_use [get_lib_cells $cts(hold_cells)]
lappend hold_added {*}[mend_hold]
set_dont_use [get_lib_cells $cts(hold_cells)]
lappend timing_report {*}[timing_figures "after second hold round"]
elapsed "second hold round"

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------

# A change of threshold voltage keeps the footprint and the pins
proc vt_twins {first second} {
    return [expr {[regsub {_(L|R|SL)$} $first {}] eq [regsub {_(L|R|SL)$} $second {}]}]
}

set added    {}
set resized  {}
set swapped  {}
set locked   {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend added $name
        continue
    }
    set master [[$inst getMaster] getName]
    set former [lindex [dict get $start_cells $name] 2]
    if {$master ne $former} {
        if {[vt_twins $master $former]} {
            lappend swapped $name
        } else {
            lappend resized $name
            continue
        }
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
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

set moved {}
foreach name [concat $resized $swapped] {
    set inst [$block findInst $name]
    if {[$inst getLocation] ne [lindex [dict get $start_cells $name] 0]} {
        lappend moved $name
    }
}
foreach name $added {
    set inst [$block findInst $name]
    puts [format "Added %s %s at %.3f %.3f" $name [[$inst getMaster] getName] \
        {*}[lmap c [$inst getLocation] {expr {$c / 1000.0}}]]
}
foreach name [concat $resized $swapped] {
    set inst [$block findInst $name]
    puts [format "Resized %s %s to %s%s" $name [lindex [dict get $start_cells $name] 2] \
        [[$inst getMaster] getName] [expr {$name in $moved ? ", moved" : ""}]]
}

# ----------------------------------------------------------------------------
# Changed nets rerouted
# ----------------------------------------------------------------------------

# A net keeps its wires only if it has the same pins, on cells that
# neither moved nor changed footprint
set changed [dict create]
foreach name [concat $added $resized $moved] {
    dict set changed $name 1
}
set rerouted {}
set clock_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set name [$net getName]
    set keep [expr {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {$keep && [dict exists $changed [[$iterm getInst] getName]]} {
            set keep 0
        }
    }
    if {!$keep} {
        if {[$net getSigType] eq "CLOCK"} {
            lappend clock_nets $name
        }
        odb::dbWire_destroy [$net getWire]
        lappend rerouted $name
    }
}
if {[llength $clock_nets]} {
    error "the round would route clock nets again: [join $clock_nets]"
}

global_route -end_incremental -congestion_report_file $reports/b_last_paths_congestion.rpt

set unrouted {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
        if {![llength [$net getGuides]]} {
            error "net [$net getName] has neither wires nor guides"
        }
    }
}
puts "Changed cells: [llength $added] added, [llength $resized] resized, [llength $swapped] Vt swapped, [llength $moved] moved"
puts "Changed nets: [llength $rerouted] with wires destroyed, [llength $unrouted] to route: [join $unrouted]"
rename ::design_is_routed {}
rename ::design_is_routed_checked ::design_is_routed
save_stage b_last_paths_global.odb
elapsed "global route"

# ----------------------------------------------------------------------------
# Detailed route, fill and views
# ----------------------------------------------------------------------------

set_routing_layers -signal $routing(signal_bottom)-$routing(signal_top) \
    -clock $routing(clock_bottom)-$routing(signal_top)
detailed_route \
    -droute_end_iter $route(iterations) \
    -output_drc      $reports/b_last_paths_drc.rpt \
    -verbose 1
set violations [detailed_route_num_drvs]
puts "Router: $violations violations"
elapsed "detailed route"

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells $taps(master)] $build_dir/final.v

set summary [open $reports/b_last_paths.txt w]
puts $summary [format "%-28s %8d" cells_added [llength $added]]
puts $summary [format "%-28s %8d" cells_resized [llength $resized]]
puts $summary [format "%-28s %8d" cells_vt_swapped [llength $swapped]]
puts $summary [format "%-28s %8d" cells_moved [llength $moved]]
puts $summary [format "%-28s %8d" nets_wires_removed [llength $rerouted]]
puts $summary [format "%-28s %8d" nets_routed_again [llength $unrouted]]
puts $summary [format "%-28s %8d" route_violations $violations]
puts $summary ""
puts $summary [join $timing_report \n]
close $summary
puts [exec cat $reports/b_last_paths.txt]
elapsed "done"
