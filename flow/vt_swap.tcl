# ============================================================================
# vt_swap.tcl    SLVT swap of logic on failing setup paths
# ============================================================================

# Sourced by a stage once its design, both corners and parasitics are loaded.
# Only masters of the same footprint and pin shapes are taken, so a routed
# database keeps every wire and needs no new routing. replace_cell drops the
# estimated parasitics of the nets it touches, which then time as bare pins:
# a stage on estimates sets vt_swap_estimate to its estimate_parasitics
# option, and every round estimates again. Read or extracted parasitics stay.

proc vt_swap_is_logic {master} {
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        return 0
    }
    return [expr {![string match DECAP* [$master getName]] && ![string match FILLER* [$master getName]]}]
}

proc vt_swap_count {} {
    set cells 0
    set slvt  0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![vt_swap_is_logic $master]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $cells $slvt]
}

# SLVT twin of a master, or empty where the outline or a pin shape differs
proc vt_swap_twin {master} {
    set name [$master getName]
    if {[dict exists $::vt_swap_twins $name]} {
        return [dict get $::vt_swap_twins $name]
    }
    set twin {}
    if {[regsub {_ASAP7_75t_(L|R)$} $name _ASAP7_75t_SL twin_name]} {
        set candidate [[ord::get_db] findMaster $twin_name]
        if {$candidate ne "NULL" && [llength [get_lib_cells -quiet */$twin_name]]
                && [vt_swap_footprint $master] eq [vt_swap_footprint $candidate]} {
            set twin $twin_name
        }
    }
    dict set ::vt_swap_twins $name $twin
    return $twin
}

proc vt_swap_footprint {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

# ----------------------------------------------------------------------------
# Budget
# ----------------------------------------------------------------------------

if {$place(slvt_swap_share) > $place(slvt_max_share)} {
    error [format "vt_swap: stop share %.1f%% is above the SLVT ceiling of %.1f%%" \
        [expr {100.0 * $place(slvt_swap_share)}] [expr {100.0 * $place(slvt_max_share)}]]
}

lassign [vt_swap_count] vt_swap_cells vt_swap_slvt_before
set vt_swap_budget [expr {int(floor($place(slvt_swap_share) * $vt_swap_cells)) - $vt_swap_slvt_before}]
puts [format "vt_swap: SLVT %d of %d cells, %.1f%%, room for %d up to %.1f%%" \
    $vt_swap_slvt_before $vt_swap_cells [expr {100.0 * $vt_swap_slvt_before / $vt_swap_cells}] \
    [expr {max($vt_swap_budget, 0)}] [expr {100.0 * $place(slvt_swap_share)}]]

# ----------------------------------------------------------------------------
# Swap rounds
# ----------------------------------------------------------------------------

# Each round takes the worst path of every endpoint under the slack limit and
# swaps its logic cells, worst path first; the timer then updates, so the
# next round sees only what is still failing. Flops and the clock network
# keep their Vt, because their clock-to-output sets hold on every fanout.
set vt_swap_twins   [dict create]
set vt_swap_swapped 0
set vt_swap_masters [dict create]

# A timing query invalidates the paths of an earlier search, so each search
# is reduced to its pins and instances before anything else is asked
proc vt_swap_path_pins {side} {
    set found {}
    foreach path_end [find_timing_paths -path_delay $side -sort_by_slack \
            -group_path_count $::place(slvt_swap_endpoints) -endpoint_path_count 1 \
            -slack_max [expr {$side eq "max" ? $::place(slvt_swap_slack) : 0}]] {
        set slack [$path_end slack]
        foreach pin [[$path_end path] pins] {
            lappend found [list $slack $pin [$pin instance]]
        }
    }
    return $found
}

for {set round 1} {$round <= $place(slvt_swap_rounds) && $vt_swap_swapped < $vt_swap_budget} {incr round} {
    set candidates {}
    set seen [dict create]
    foreach item [vt_swap_path_pins max] {
        lassign $item slack pin instance
        set name [get_full_name $instance]
        if {[get_property $pin direction] ne "output" || [$pin is_top_level_port] || [dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        set inst   [sta::sta_to_db_inst $instance]
        set master [$inst getMaster]
        if {[$inst isFixed] || [$inst isDoNotTouch] || [$master isSequential] || [sta::is_clock $pin]} {
            continue
        }

        # A cell whose output has little hold slack keeps its Vt, since
        # after routing no hold buffer can be added
        if {[get_property $pin slack_min] < $place(slvt_hold_margin)} {
            continue
        }
        set twin [vt_swap_twin $master]
        if {$twin ne ""} {
            lappend candidates [list $slack $instance $twin]
        }
    }
    if {![llength $candidates]} {
        break
    }

    set count 0
    foreach candidate [lsort -real -index 0 $candidates] {
        if {$vt_swap_swapped >= $vt_swap_budget} {
            break
        }
        lassign $candidate slack instance twin
        dict set vt_swap_masters [get_full_name $instance] [list [[[sta::sta_to_db_inst $instance] getMaster] getName] $twin]
        replace_cell $instance [lindex [get_lib_cells */$twin] 0]
        incr count
        incr vt_swap_swapped
    }

    if {[info exists vt_swap_estimate]} {
        estimate_parasitics $vt_swap_estimate
    }

    # Swaps on a path that now fails hold go back, until no failing hold
    # path holds a swapped cell
    set reverted 0
    set undone   1
    while {$undone} {
        set undone 0
        foreach item [vt_swap_path_pins min] {
            set instance [lindex $item 2]
            set name     [get_full_name $instance]
            if {[dict exists $vt_swap_masters $name]} {
                replace_cell $instance [lindex [get_lib_cells */[lindex [dict get $vt_swap_masters $name] 0]] 0]
                dict unset vt_swap_masters $name
                incr vt_swap_swapped -1
                incr undone
            }
        }
        if {$undone && [info exists vt_swap_estimate]} {
            estimate_parasitics $vt_swap_estimate
        }
        incr reverted $undone
    }
    puts [format "vt_swap: round %d, %d cells swapped, %d back for hold, WNS %.1f ps" \
        $round $count $reverted [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

file mkdir $build_dir/reports
set report [open $build_dir/reports/vt_swap.txt w]
dict for {name masters} $vt_swap_masters {
    puts $report [format "%-40s %-26s %s" $name {*}$masters]
}
close $report

lassign [vt_swap_count] vt_swap_cells vt_swap_slvt_after
set vt_swap_share [expr {double($vt_swap_slvt_after) / $vt_swap_cells}]
puts [format "vt_swap: %d cells swapped, SLVT %d of %d cells, %.1f%% (was %.1f%%)" \
    [expr {$vt_swap_slvt_after - $vt_swap_slvt_before}] $vt_swap_slvt_after $vt_swap_cells \
    [expr {100.0 * $vt_swap_share}] [expr {100.0 * $vt_swap_slvt_before / $vt_swap_cells}]]
if {$vt_swap_share > $place(slvt_max_share)} {
    error [format "vt_swap: SLVT share %.1f%% is above the ceiling of %.1f%%" \
        [expr {100.0 * $vt_swap_share}] [expr {100.0 * $place(slvt_max_share)}]]
}
