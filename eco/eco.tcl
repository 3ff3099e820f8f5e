# ============================================================================
# eco.tcl    Kit-update ECO: replacement, repair, global route
# ============================================================================

set ::clock_tree_built 1

source flow/load_backend.tcl
source flow/route_tools.tcl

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

# The gates of the functional ECO, placed by its own stage, are new cells
# to this one
set start_cells    [dict create]
set function_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    if {[string match eco_function_* [$inst getName]]} {
        lappend function_cells $inst
        continue
    }
    dict set start_cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
}
puts "Start: [dict size $start_cells] cells, [llength $function_cells] functional ECO gates, banned masters: $banned_masters"

# Frozen design on the new RC, extracted, before any change. Repair keeps
# these parasitics on the nets that it leaves alone: estimates from the
# global route of a routed database missed pins and stopped repair_design
# with EST-0104.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/frozen.spef
}
set timing_report [timing_figures "frozen, extracted, new RC"]

global_route -start_incremental

# The functional ECO changed its nets before the incremental route began,
# so its gates are made again in place, as a replaced banned cell is, for
# the router to take up their nets
set function_nets {}
set remade        {}
foreach inst $function_cells {
    set name     [$inst getName]
    set master   [$inst getMaster]
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    set pins     {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] $net
            lappend function_nets [$net getName]
        }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $master $name]
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus PLACED
    foreach {pin net} $pins {
        [$new findITerm $pin] connect $net
    }
    lappend remade $new
}
set function_cells $remade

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
set eco_nets   {}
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
    foreach net [dict values $nets] {
        lappend eco_nets [$net getName]
    }
    incr replaced
}
puts "Banned cells: $replaced replaced by decomposition, $swapped given an allowed drive"

# ----------------------------------------------------------------------------
# Clock leaves on the new RC
# ----------------------------------------------------------------------------

# Register clock pins are held to 60 ps at TT, which this session does not
# load, so a session of its own times the frozen tree there. The update
# took the 85 um leaf of 14 descriptor registers from 59.8 to 63.7 ps on
# unchanged wires, and even a BUFx24 in SLVT leaves it at 59.6 ps, so
# such a leaf is split in two.
set clock_slew_limit  60
set clock_slew_margin 10
set clock_slew_target [expr {$clock_slew_limit * (1 - $clock_slew_margin / 100.0)}]
set clock_script      $build_dir/eco_clock_slew.tcl
set clock_report      $reports/eco_clock_slew.txt
set channel [open $clock_script w]
puts $channel [string map [list @TARGET@ $clock_slew_target @REPORT@ $clock_report] {
source flow/load.tcl
foreach lib [concat [lmap lib $liberty_slow {regsub {_SS_} $lib {_TT_}}] $liberty_macro] {
    read_liberty $lib
}
read_db $::env(FROZEN_DB)
read_spef $build_dir/frozen.spef
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set worst [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set slew [get_property $pin slew_max]
    set net  [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $worst $net] || $slew > [dict get $worst $net]} {
        dict set worst $net $slew
    }
}
set channel [open @REPORT@ w]
dict for {net slew} $worst {
    if {$slew > @TARGET@} {
        puts $channel [format "%-60s %6.1f" $net $slew]
    }
}
close $channel
}]
close $channel
if {[catch {exec [info nameofexecutable] -no_init -no_splash -threads $threads -exit $clock_script \
        >& $build_dir/logs/eco_clock_slew.log}]} {
    puts [exec tail -n 20 $build_dir/logs/eco_clock_slew.log]
    error "clock slew at TT failed, see $build_dir/logs/eco_clock_slew.log"
}

# The sinks are cut at the widest gap along the longer side of their box.
# The far group gets a copy of the leaf buffer at its centre, fed from the
# leaf buffer's own input, and the leaf buffer keeps its place.
proc split_clock_leaf {net index} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf [$iterm getInst]
        } else {
            lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
        }
    }
    set xs   [lmap sink $sinks {lindex $sink 1}]
    set ys   [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set cut    1
    set span   {}
    for {set i 1} {$i < [llength $sorted]} {incr i} {
        set low  [expr {[lindex $sorted $i-1 $axis] - [lindex $sorted 0 $axis]}]
        set high [expr {[lindex $sorted end $axis] - [lindex $sorted $i $axis]}]
        if {$span eq "" || max($low, $high) < $span} {
            set span [expr {max($low, $high)}]
            set cut  $i
        }
    }
    set groups [list [lrange $sorted 0 $cut-1] [lrange $sorted $cut end]]

    lassign [$leaf getLocation] leaf_x leaf_y
    set centres   {}
    set distances {}
    foreach group $groups {
        set x 0
        set y 0
        foreach sink $group {
            incr x [lindex $sink 1]
            incr y [lindex $sink 2]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        lappend centres [list $x $y]
        lappend distances [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    }
    set far [expr {[lindex $distances 1] > [lindex $distances 0] ? 1 : 0}]

    set copy [odb::dbInst_create $::block [$leaf getMaster] clkbuf_eco_split_$index]
    $copy setOrient [$leaf getOrient]
    $copy setLocation {*}[lindex $centres $far]
    $copy setPlacementStatus PLACED
    set branch [odb::dbNet_create $::block clknet_eco_split_$index]
    $branch setSigType CLOCK
    foreach iterm [$leaf getITerms] {
        set leaf_net [$iterm getNet]
        if {$leaf_net eq "NULL" || [$leaf_net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect $branch
        } else {
            [$copy findITerm [[$iterm getMTerm] getName]] connect $leaf_net
            set input $leaf_net
        }
    }
    foreach sink [lindex $groups $far] {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $branch
    }
    puts [format "Clock leaf %s: %d of %d sinks moved to %s" [$net getName] \
        [llength [lindex $groups $far]] [llength $sinks] [$copy getName]]
    return [list [$net getName] [$input getName] [$branch getName]]
}

set clock_nets {}
set clock_splits 0
set channel [open $clock_report]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
        lassign $line name slew
        puts [format "Clock leaf %s: %.1f ps at TT" $name $slew]
        lappend clock_nets {*}[split_clock_leaf [$block findNet [string map {[ \\[ ] \\]} $name]] [incr clock_splits]]
    }
}
close $channel
global_connect

# ----------------------------------------------------------------------------
# Incremental placement
# ----------------------------------------------------------------------------

# Frozen cells keep their start place. One that repair sized up keeps it
# where its new width fits there, and otherwise takes back its start size
# (on R9 legalisation moved three such gates). A replacement of a banned
# cell may still move if it is wider than the cell it replaced.
proc cell_function {master_name} {
    return [regsub {x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $master_name {}]
}

proc place_changed_cells {} {
    set sizes {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name]} {
            continue
        }
        set start_master [lindex [dict get $::start_cells $name] 0]
        if {$start_master ne [[$inst getMaster] getName]
                && [cell_function $start_master] eq [cell_function [[$inst getMaster] getName]]} {
            dict set sizes $name $start_master
        }
    }
    puts "Frozen cells sized up beyond their free sites: [fit_at_origin $sizes $::start_cells]"
    set held {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        lassign [dict get $::start_cells $name] master location
        set start_width [[$::db findMaster $master] getWidth]
        if {[$inst getLocation] eq $location
                && ([[$inst getMaster] getWidth] <= $start_width || [dict exists $sizes $name])} {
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
# Parasitics for repair
# ----------------------------------------------------------------------------

# Nets that the ECO makes or changes from here on get placement estimates,
# the others keep the extracted parasitics. Without estimates repair timed
# its new nets by pin loads alone (EST-0027), and on R6 it hung BUFx3 and
# BUFx6f repeaters behind the BUFx16f drivers of two scan enable nets of
# 171 and 195 um, which read 30 ps there and 400 ps once routed.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/frozen.spef
}

# Reading the SPEF drops the estimates, and the nets that replacement and
# the clock split changed have no valid extracted parasitics, so they are
# estimated again one by one
foreach name [lsort -unique [concat $eco_nets $clock_nets $function_nets]] {
    est::estimate_parasitic_net [sta::find_net $name]
}
sta::delays_invalid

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

# No margin here: at the tree stage's 15 ps, 10,675 endpoints asked for
# hold buffers. The flow's 2% bound gave 1,791 buffers and tripled the nets
# to reroute, so the ECO takes a tenth of it. The bound stops repair with
# an error (RSZ-0060), which ends the round, not the stage.
set hold_buffer_percent 0.2
if {[catch {repair_hold \
        -hold_margin        0 \
        -max_utilization    $place(max_utilization) \
        -max_buffer_percent $hold_buffer_percent \
        -skip_buffer_removal} message]} {
    if {![string match *RSZ-0060* $message]} {
        error $message
    }
    puts "Hold repair stopped at its buffer bound: $message"
}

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

# A split clock leaf loses sinks to its copy without changing itself
set rerouted [dict create]
foreach name $clock_nets {
    dict set rerouted $name [$block findNet $name]
}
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

# ----------------------------------------------------------------------------
# Long new nets on M4 to M6
# ----------------------------------------------------------------------------

# The incremental global route laid the scan enable net of R6's new
# repeater (17 pins over a 136 um box) 137 of its 178 um on M2 and M3,
# where the frozen net that it took over ran 98 of 171 um on M4 and M5.
# With 12% more capacitance on M1 to M4 its gate pins then read 322 ps,
# so a net of a new cell over such a box gets guides on M4 to M6 over its
# pins' box, and a stack down to each pin.
set long_net_span   100
set long_net_layers {M4 M5 M6}
set long_pin_layers {M1 M2 M3 M4}

set long_nets 0
foreach net [dict values $rerouted] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $start_cells [[$driver getInst] getName]]} {
        continue
    }
    set pins [$net getTermBBox]
    if {[$pins dx] + [$pins dy] > $long_net_span * [$block getDbUnitsPerMicron]} {
        guide_pins_box $net $long_net_layers $long_pin_layers
        puts [format "Long net %s: %d pins over %.1f um" [$net getName] [llength [$net getITerms]] \
            [expr {([$pins dx] + [$pins dy]) / double([$block getDbUnitsPerMicron])}]]
        incr long_nets
    }
}
# In trials on copies of the frozen routed database the incremental route
# gave the functional ECO's nets no new guides, even with its gates made
# again, so such a net that lacks a guide at some pin gets guides over its
# pins' box
proc guides_reach_pins {net} {
    set guides [lmap guide [$net getGuides] {
        set box [$guide getBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    foreach iterm [$net getITerms] {
        set pin     [$iterm getBBox]
        set reached 0
        foreach box $guides {
            lassign $box x0 y0 x1 y1
            if {$x0 <= [$pin xMax] && [$pin xMin] <= $x1 && $y0 <= [$pin yMax] && [$pin yMin] <= $y1} {
                set reached 1
                break
            }
        }
        if {!$reached} {
            return 0
        }
    }
    return 1
}

set function_guided 0
foreach name [lsort -unique $function_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![guides_reach_pins $net]} {
        guide_pins_box $net $long_net_layers $long_pin_layers
        puts [format "Functional ECO net %s: guides over its %d pins" $name [llength [$net getITerms]]]
        incr function_guided
    }
}
save_stage eco_placed.odb

set summary [open $reports/eco_changes.txt w]
puts $summary [format "%-28s %8d" function_gates [llength $function_cells]]
puts $summary [format "%-28s %8d" banned_replaced $replaced]
puts $summary [format "%-28s %8d" banned_swapped $swapped]
puts $summary [format "%-28s %8d" decomposition_cells [llength $eco_cells]]
puts $summary [format "%-28s %8d" cells_added $added]
puts $summary [format "%-28s %8d" cells_removed $removed]
puts $summary [format "%-28s %8d" cells_resized $resized]
puts $summary [format "%-28s %8d" cells_moved $moved]
puts $summary [format "%-28s %8d" clock_leaves_split $clock_splits]
puts $summary [format "%-28s %8d" long_nets_on_m4_m6 $long_nets]
puts $summary [format "%-28s %8d" function_nets_guided $function_guided]
puts $summary [format "%-28s %8d" nets_changed [dict size $rerouted]]
puts $summary ""
puts $summary [join $timing_report \n]
close $summary
puts [exec cat $reports/eco_changes.txt]

