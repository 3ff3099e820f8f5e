# ============================================================================
# eco.tcl    Kit-update ECO: replacement, repair, global route
# ============================================================================

set ::clock_tree_built 1

source flow/load_backend.tcl

set reports  $build_dir/reports
set block    {}
file mkdir $reports

# ----------------------------------------------------------------------------
# Frozen database on the updated kit
# ----------------------------------------------------------------------------

read_db $::env(FROZEN_DB)
set block [ord::get_db_block]
set db    [ord::get_db]

define_corners slow fast
foreach lib [concat $liberty_slow $liberty_macro] {
    read_liberty -corner slow $lib
}
foreach lib [concat $liberty_fast $liberty_macro] {
    read_liberty -corner fast $lib
}

# The update marks its banned cells dont_use in Liberty; they are read here,
# before the flow's own dont_use list joins them
proc is_banned {master_name} {
    set cells [get_lib_cells -quiet */$master_name]
    return [expr {[llength $cells] && [get_property [lindex $cells 0] dont_use]}]
}
set banned_masters {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[is_banned $master]} {
        lappend banned_masters $master
    }
}

set_dont_use_cells
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_layer_parasitics
set_routing_limits
foreach {layer adjustment} $route(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

set fill_cells {}
foreach cell $route(fill_cells) {
    foreach vt $vt_tags {
        lappend fill_cells [regsub {_R$} $cell _$vt]
    }
}
remove_fillers

set start_cells [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    dict set start_cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
}
puts "Start: [dict size $start_cells] cells, banned masters: $banned_masters"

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

# Frozen design on the new RC, extracted, before any change. Repair keeps
# these parasitics on the nets that it leaves alone: estimates from the
# global route of a routed database missed pins and stopped repair_design
# with EST-0104.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/frozen.spef
}
set timing_report [timing_figures "frozen, extracted, new RC"]

global_route -start_incremental

# ----------------------------------------------------------------------------
# Banned cells
# ----------------------------------------------------------------------------

set table [dict create]
set handle [open $::env(ECO_TABLE)]
foreach line [split [read $handle] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} {
        continue
    }
    set function [lindex $line 0]
    set stages {}
    foreach text [split [string range $line [string length $function] end] ";"] {
        if {![regexp {^\s*(\w+)((?:\s+\w+=\w+)*)\s*>\s*(\w+)\s*$} $text -> cell pins output]} {
            error "decomposition of $function: cannot read '$text'"
        }
        lappend stages [list $cell [string map {= " "} [string trim $pins]] $output]
    }
    dict set table $function $stages
}
close $handle

proc function_of {master_name} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} base
    regexp {^(.*?)x[0-9p]+\w*$} $base -> base
    return $base
}

# An allowed drive of the same function, the smallest, in the same Vt
proc allowed_sibling {master_name} {
    regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> vt
    set function [function_of $master_name]
    set best {}
    foreach cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_$vt] {
        set name [get_property $cell name]
        if {[function_of $name] ne $function || [is_banned $name] || $name in $::banned_masters} {
            continue
        }
        set area [get_property $cell area]
        if {$best eq "" || $area < [lindex $best 1]} {
            set best [list $name $area]
        }
    }
    return [lindex $best 0]
}

set replaced   0
set swapped    0
set eco_index  0
set eco_cells  {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name ni $banned_masters} {
        continue
    }
    set function [function_of $master_name]
    regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> vt

    if {![dict exists $table $function]} {
        set sibling [allowed_sibling $master_name]
        if {$sibling eq ""} {
            error "[$inst getName]: $master_name has neither a decomposition nor an allowed drive"
        }
        $inst swapMaster [$db findMaster $sibling]
        incr swapped
        continue
    }

    # Each stage is placed on the removed cell's origin, and the last one,
    # which drives its output, keeps its name
    set name     [$inst getName]
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    set nets     [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    foreach stage [dict get $table $function] {
        lassign $stage cell pins output
        set master [$db findMaster ${cell}_ASAP7_75t_$vt]
        if {$output eq "Y"} {
            set cell_name $name
        } else {
            set cell_name eco_cell_[incr eco_index]
            dict set nets $output [odb::dbNet_create $block eco_net_$eco_index]
        }
        set new [odb::dbInst_create $block $master $cell_name]
        $new setOrient $orient
        $new setLocation {*}$location
        $new setPlacementStatus PLACED
        foreach {pin source} $pins {
            [$new findITerm $pin] connect [dict get $nets $source]
        }
        [$new findITerm Y] connect [dict get $nets $output]
        lappend eco_cells $cell_name
    }
    incr replaced
}
global_connect
puts "Banned cells: $replaced replaced by decomposition, $swapped given an allowed drive"

# ----------------------------------------------------------------------------
# Incremental placement
# ----------------------------------------------------------------------------

# Cells still at their start place are held there unless they grew, so
# that only new and enlarged cells move
proc place_changed_cells {} {
    set held {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        lassign [dict get $::start_cells $name] master location
        set start_width [[$::db findMaster $master] getWidth]
        if {[$inst getLocation] eq $location && [[$inst getMaster] getWidth] <= $start_width} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

place_changed_cells
lappend timing_report {*}[timing_figures "after replacement"]

# ----------------------------------------------------------------------------
# Repair at SS and FF on the new RC
# ----------------------------------------------------------------------------

# The whole reroute that follows moves wires, and at the placement margin
# one scan hop came out 3.7% over the slew limit on R5b's ECO, so the slew
# margin is that of the repair after routing
set eco_slew_margin 20
unset_case_analysis [get_ports $scan(enable_port)]
repair_design -slew_margin $eco_slew_margin -cap_margin $place(cap_margin)
set_case_analysis 0 [get_ports $scan(enable_port)]

# Buffer removal would take cells of the frozen netlist away
repair_timing -setup \
    -setup_margin        $place(setup_margin) \
    -repair_tns          $place(repair_tns) \
    -max_utilization     $place(max_utilization) \
    -max_iterations      $cts(setup_iterations) \
    -skip_buffer_removal

unset_case_analysis [get_ports $scan(enable_port)]
set_false_path -setup -from [get_ports $scan(enable_port)]
# No margin here: at the tree stage's 15 ps, 10,675 endpoints asked for
# hold buffers. The flow's 2% bound gave 1,791 buffers and tripled the nets
# to reroute, so the ECO takes a tenth of it. The bound stops repair with
# an error (RSZ-0060), which ends the round, not the stage.
set hold_buffer_percent 0.2
if {[catch {repair_timing -hold \
        -hold_margin        0 \
        -max_utilization    $place(max_utilization) \
        -max_buffer_percent $hold_buffer_percent \
        -skip_buffer_removal} message]} {
    if {![string match *RSZ-0060* $message]} {
        error $message
    }
    puts "Hold repair stopped at its buffer bound: $message"
}
unset_path_exceptions -setup -from [get_ports $scan(enable_port)]
set_case_analysis 0 [get_ports $scan(enable_port)]

check_slvt_share
place_changed_cells
lappend timing_report {*}[timing_figures "after repair"]

# ----------------------------------------------------------------------------
# Changed nets rerouted
# ----------------------------------------------------------------------------

# A cell swapped to another Vt of the same drive has the same layout, so
# its nets keep their wires
proc vt_twins {first second} {
    regsub {_ASAP7_75t_(L|R|SL)$} $first {} first
    regsub {_ASAP7_75t_(L|R|SL)$} $second {} second
    return [expr {$first eq $second}]
}

set added     0
set resized   0
set moved     0
set changed   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
        lappend changed $inst
        continue
    }
    lassign [dict get $start_cells $name] start_master location
    set is_changed 0
    if {[$master getName] ne $start_master} {
        incr resized
        set is_changed [expr {[vt_twins [$master getName] $start_master] ? 0 : 1}]
    }
    if {[$inst getLocation] ne $location} {
        incr moved
        set is_changed 1
    }
    if {$is_changed} {
        lappend changed $inst
    }
}
set removed 0
foreach name [dict keys $start_cells] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}

set rerouted [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set rerouted [$net getName] $net
        }
    }
}
proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
destroy_wires [dict values $rerouted]
puts "Rerouting [dict size $rerouted] nets"

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
save_stage eco_placed.odb

set summary [open $reports/eco_changes.txt w]
puts $summary [format "%-28s %8d" banned_replaced $replaced]
puts $summary [format "%-28s %8d" banned_swapped $swapped]
puts $summary [format "%-28s %8d" decomposition_cells [llength $eco_cells]]
puts $summary [format "%-28s %8d" cells_added $added]
puts $summary [format "%-28s %8d" cells_removed $removed]
puts $summary [format "%-28s %8d" cells_resized $resized]
puts $summary [format "%-28s %8d" cells_moved $moved]
puts $summary [format "%-28s %8d" nets_changed [dict size $rerouted]]
puts $summary ""
puts $summary [join $timing_report \n]
close $summary
puts [exec cat $reports/eco_changes.txt]

