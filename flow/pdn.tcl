# ============================================================================
# pdn.tcl    M8/M9 power grid and the M7 track reservation
# ============================================================================

source flow/load.tcl
open_stage taps.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Reserved M7 tracks
# ----------------------------------------------------------------------------

set reserved_layer [$tech findLayer $routing(reserved_layer)]
set half_width     [expr {[$reserved_layer getWidth] / 2}]
set track_x        [[$block findTrackGrid $reserved_layer] getGridX]
set reserved_x     {}
set track_index    0
foreach x $track_x {
    if {$track_index % $routing(reserved_every) == 0} {
        lappend reserved_x $x
    }
    incr track_index
}

set m9_offset [expr {double([m9_first_center] - [$core xMin]) / $dbu}]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width $grid(rail_width) -pitch $grid(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $grid(rail_width) -pitch $grid(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width $grid(m8_width) -pitch $grid(m8_pitch) \
    -spacing $grid(m8_spacing) -offset $grid(m8_offset) -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $grid(m9_width) -pitch $grid(m9_pitch) \
    -spacing $grid(m9_spacing) -offset $m9_offset -extend_to_boundary

# One cut column for each stack, centred on the M9 strap and so on a free M7 track
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $grid(cut_pitch_m6) -max_columns 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $grid(cut_pitch_m8)

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

pdngen

# The macro grid goes in after the core grid, so that its stacks give way to
# the M8 straps instead of cutting them over the macros
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [lrepeat 4 $floorplan(macro_halo)]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $grid(macro_cut_pitch) \
    -max_columns $grid(macro_stack_columns)

pdngen

# Nearest free track of the reserved layer
set track_pitch [expr {[lindex $track_x 1] - [lindex $track_x 0]}]
set track_first [lindex $track_x 0]
proc free_track_near {x} {
    set index [expr {int(round(double($x - $::track_first) / $::track_pitch))}]
    set best {}
    foreach candidate [list $index [expr {$index - 1}] [expr {$index + 1}]] {
        if {$candidate % $::routing(reserved_every) == 0} {
            continue
        }
        set track [expr {$::track_first + $candidate * $::track_pitch}]
        if {$best eq "" || abs($track - $x) < abs($best - $x)} {
            set best $track
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Macro stacks
# ----------------------------------------------------------------------------

# The macro stacks carry milliamperes each, so they get one cut column on
# every free M7 track under the strap. pdngen gives them arrays at three M7
# pitches, but a single cut on V5, and M7 enclosures that span the reserved
# tracks between columns. V5 is widened to the columns of the V6 above it,
# and V6 and V7 are split into one via a column. A single via keeps to the
# M6 and M8 pads of the arrays next to it, since a pad that stands out of
# them by a few nanometres breaks M6.AUX.3, M8.W.1 and M8.L.1. A stack over
# the edge of a macro pin can sit off the track grid: its columns that miss
# a free track are left out, and a stack with none left goes back to one
# column, which the M7 reservation below moves whole.
proc block_via_like {params} {
    set block [ord::get_db_block]
    set name  [format "%s_%dx%d_%d_%d_%d_%d_%d" [[$params getCutLayer] getName] [$params getNumCutCols] \
        [$params getNumCutRows] [$params getXCutSpacing] [$params getXBottomEnclosure] [$params getXTopEnclosure] \
        [$params getYBottomEnclosure] [$params getYTopEnclosure]]
    set via   [$block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    set via [odb::dbVia_create $block $name]
    $via setViaParams $params
    return $via
}

proc via_params_of {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL" || ![$via hasParams]} {
        return ""
    }
    return [$via getViaParams]
}

proc replace_via {swire box params x y} {
    set type [$box getWireShapeType]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire [block_via_like $params] $x $y $type
}

# Via boxes of each stack by cut layer
set stacks {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [set params [via_params_of $box]] eq ""} {
                continue
            }
            dict set stacks [list $swire {*}[$box getViaXY]] [[$params getCutLayer] getName] $box
        }
    }
}

set widened   0
set split     0
set collapsed 0
dict for {stack_place levels} $stacks {
    if {![dict exists $levels V6] || ![dict exists $levels V5] || ![dict exists $levels V8]} {
        continue
    }
    lassign $stack_place swire via_x via_y
    set params6 [via_params_of [dict get $levels V6]]
    set columns [$params6 getNumCutCols]
    if {$columns < 2} {
        continue
    }
    set pitch [expr {[$params6 getXCutSize] + [$params6 getXCutSpacing]}]
    set on_track {}
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$via_x + round(($column - ($columns - 1) / 2.0) * $pitch)}]
        if {[free_track_near $x] == $x} {
            lappend on_track $x
        }
    }

    if {![llength $on_track]} {
        dict for {cut_layer box} $levels {
            set params [via_params_of $box]
            if {[$params getNumCutCols] > 1} {
                $params setNumCutCols 1
                replace_via $swire $box $params $via_x $via_y
            }
        }
        incr collapsed
        continue
    }

    set params5 [via_params_of [dict get $levels V5]]
    if {[$params5 getNumCutCols] == 1} {
        $params5 setNumCutCols $columns
        replace_via $swire [dict get $levels V5] $params5 $via_x $via_y
        incr widened
    }
    set params8 [via_params_of [dict get $levels V8]]
    set m6_reach [expr {[$params5 getXCutSize] / 2 + [$params5 getXTopEnclosure]}]
    set m8_reach [expr {[$params8 getXCutSize] / 2 + [$params8 getXBottomEnclosure]}]

    foreach cut_layer {V6 V7} {
        set box    [dict get $levels $cut_layer]
        set params [via_params_of $box]
        set half   [expr {[$params getXCutSize] / 2}]
        $params setNumCutCols 1
        if {$cut_layer eq "V6"} {
            $params setXBottomEnclosure [expr {max(0, min([$params getXBottomEnclosure], $m6_reach - $half))}]
        } else {
            $params setXTopEnclosure [expr {max(0, min([$params getXTopEnclosure], $m8_reach - $half))}]
        }
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        foreach x $on_track {
            odb::dbSBox_create $swire [block_via_like $params] $x $via_y $type
        }
    }
    incr split
}
puts "Macro stacks: $split split onto free M7 tracks with $widened V5 vias widened, $collapsed off the track grid back to one column"

# ----------------------------------------------------------------------------
# M7 reservation
# ----------------------------------------------------------------------------

# A stack that reaches M9 over part of a narrow macro or at the end of a
# rail is centred between tracks and would reach a reserved one: each such
# stack moves whole onto the nearest free track under its strap, or goes if
# there is none
proc touches_layer {box layer_name} {
    if {![$box isVia]} {
        return [expr {[[$box getTechLayer] getName] eq $layer_name}]
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [expr {$layer_name in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
}

# Shapes are found through bins of 1 um, because a scan of the whole wire
# for each stack took most of the stage's run time. dbSBox_create puts a new
# shape at the head of its wire, so new shapes take falling numbers and a
# bin sorted by number keeps the wire's own order. The moves below destroy
# and create shapes in that order, which decides the saved database.
set bin_size $dbu

proc bin_key {x y} {
    return "[expr {$x / $::bin_size}],[expr {$y / $::bin_size}]"
}

proc bin_keys {rect} {
    lassign $rect x_low y_low x_high y_high
    set keys {}
    for {set i [expr {$x_low / $::bin_size}]} {$i <= $x_high / $::bin_size} {incr i} {
        for {set j [expr {$y_low / $::bin_size}]} {$j <= $y_high / $::bin_size} {incr j} {
            lappend keys $i,$j
        }
    }
    return $keys
}

proc holds_point {rect x y} {
    lassign $rect x_low y_low x_high y_high
    return [expr {$x_low <= $x && $x <= $x_high && $y_low <= $y && $y <= $y_high}]
}

proc add_stack_shape {swire number box} {
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set ::shape_box($number)  $box
    set ::shape_rect($number) $rect
    foreach key [bin_keys $rect] {
        lappend ::shape_bins($swire,$key) $number
    }
}

# Live shapes of a wire over one point, in the wire's order
proc stack_shapes {swire x y} {
    set key [bin_key $x $y]
    if {![info exists ::shape_bins($swire,$key)]} {
        return {}
    }
    set numbers {}
    foreach number [lsort -integer $::shape_bins($swire,$key)] {
        if {[info exists ::shape_box($number)] && [holds_point $::shape_rect($number) $x $y]} {
            lappend numbers $number
        }
    }
    return $numbers
}

# First M9 via pad of the wire over the point
proc stack_top_span {swire center_x center_y} {
    set key [bin_key $center_x $center_y]
    if {[info exists ::top_pads($swire,$key)]} {
        foreach rect $::top_pads($swire,$key) {
            if {[holds_point $rect $center_x $center_y]} {
                return [list [lindex $rect 0] [lindex $rect 2]]
            }
        }
    }
    return [list $center_x $center_x]
}

# Stacks off the free tracks
set moves      {}
set last_shape 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set reserved_shapes {}
        foreach box [$swire getWires] {
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set type [$box getWireShapeType]
            if {[$box isVia] && [touches_layer $box M9]} {
                foreach key [bin_keys $rect] {
                    lappend top_pads($swire,$key) $rect
                }
            }
            if {$type ne "FOLLOWPIN" && ([$box isVia] || $type ne "STRIPE")} {
                add_stack_shape $swire [incr last_shape] $box
            }
            if {[touches_layer $box $routing(reserved_layer)]} {
                lappend reserved_shapes $rect
            }
        }

        foreach rect $reserved_shapes {
            lassign $rect x_low y_low x_high y_high
            set center_x [expr {($x_low + $x_high) / 2}]
            set center_y [expr {($y_low + $y_high) / 2}]
            set target [free_track_near $center_x]
            if {$target == $center_x} {
                continue
            }
            lassign [stack_top_span $swire $center_x $center_y] low high
            if {$target - $half_width < $low || $target + $half_width > $high} {
                set target ""
            }
            dict set moves [list $swire $center_x $center_y] $target
        }
    }
}

# The M9 pad of a stack at a rail end or a macro edge spans exactly its
# overlap with the strap, so a moved pad is narrowed by the shift to stay
# on the strap: a pad that stands out of it by 10 to 15 nm breaks M9.L.1.
# The rails' own M1 to M2 via arrays run under every stack of the rail and
# stay where they are: moved with a stack, their end cuts leave the rail
# end and break V1.M1.EN.1.
set moved      0
set removed    0
set narrowed   0
set new_shape  0
dict for {stack_place target} $moves {
    lassign $stack_place swire center_x center_y
    if {$target eq ""} {
        incr removed
    } else {
        incr moved
        set shift [expr {$target - $center_x}]
    }
    foreach number [stack_shapes $swire $center_x $center_y] {
        set box $shape_box($number)
        set type [$box getWireShapeType]
        unset shape_box($number)
        if {$target eq ""} {
            odb::dbSBox_destroy $box
        } elseif {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            set params [via_params_of $box]
            if {$params ne "" && [[$params getTopLayer] getName] eq "M9"} {
                $params setXTopEnclosure [expr {max(0, [$params getXTopEnclosure] - abs($shift))}]
                set via [block_via_like $params]
                incr narrowed
            }
            lassign [$box getViaXY] via_x via_y
            odb::dbSBox_destroy $box
            set box [odb::dbSBox_create $swire $via [expr {$via_x + $shift}] $via_y $type]
            add_stack_shape $swire [incr new_shape -1] $box
        } else {
            set layer [$box getTechLayer]
            set rect [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
            odb::dbSBox_destroy $box
            set box [odb::dbSBox_create $swire $layer {*}$rect $type]
            add_stack_shape $swire [incr new_shape -1] $box
        }
    }
}
puts "Moved $moved stacks onto free $routing(reserved_layer) tracks with $narrowed M9 pads narrowed, removed $removed that found none under their strap"

foreach x $reserved_x {
    odb::dbObstruction_create $block $reserved_layer \
        [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
}
puts "Reserved [llength $reserved_x] of [llength $track_x] $routing(reserved_layer) tracks"

# ----------------------------------------------------------------------------
# M8 bars over narrow macros
# ----------------------------------------------------------------------------

if {[info exists grid(bar_masters)]} {
    source flow/pdn_bars.tcl
    draw_bars
    check_bars
}

# ----------------------------------------------------------------------------
# Supply checks
# ----------------------------------------------------------------------------

# Every M9 via pad must lie on a strap of its net, and every rail via array
# must leave 5 nm of rail beyond its end cuts: the stack moves above can
# break either in a way that only the sign-off's DRC would otherwise see
proc via_span {box layer_name} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    set via_x [lindex [$box getViaXY] 0]
    set low  ""
    set high ""
    foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne $layer_name} {
            continue
        }
        set shape_low  [expr {$via_x + [$shape xMin]}]
        set shape_high [expr {$via_x + [$shape xMax]}]
        if {$low eq "" || $shape_low < $low} {
            set low $shape_low
        }
        if {$high eq "" || $shape_high > $high} {
            set high $shape_high
        }
    }
    return [list $low $high]
}

set rail_margin [expr {round(0.005 * $dbu)}]
set stray_pads  0
set stray_rails 0
foreach net_name {VDD VSS} {
    set straps {}
    set rails  {}
    set swires [[$block findNet $net_name] getSWires]
    foreach swire $swires {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer_name [[$box getTechLayer] getName]
            if {$layer_name eq "M9" && [$box getWireShapeType] eq "STRIPE"} {
                lappend straps [list [$box xMin] [$box xMax]]
            } elseif {$layer_name eq "M1" && [$box getWireShapeType] eq "FOLLOWPIN"} {
                dict lappend rails [$box yMin] [list [$box xMin] [$box xMax]]
            }
        }
    }

    foreach swire $swires {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            if {[touches_layer $box M9]} {
                lassign [via_span $box M9] low high
                set on_strap 0
                foreach strap $straps {
                    if {$low >= [lindex $strap 0] && $high <= [lindex $strap 1]} {
                        set on_strap 1
                        break
                    }
                }
                if {!$on_strap} {
                    if {[incr stray_pads] <= 5} {
                        puts "M9 pad of $net_name off its strap at x [expr {double($low) / $dbu}] to [expr {double($high) / $dbu}], y [expr {double([$box yMin]) / $dbu}]"
                    }
                }
            } elseif {[touches_layer $box M1] && [$box getWireShapeType] eq "FOLLOWPIN"} {
                lassign [via_span $box V1] low high
                set on_rail 0
                if {[dict exists $rails [$box yMin]]} {
                    foreach rail [dict get $rails [$box yMin]] {
                        if {$low - [lindex $rail 0] >= $rail_margin && [lindex $rail 1] - $high >= $rail_margin} {
                            set on_rail 1
                            break
                        }
                    }
                }
                if {!$on_rail} {
                    if {[incr stray_rails] <= 5} {
                        puts "Rail via array of $net_name past its rail end at x [expr {double($low) / $dbu}] to [expr {double($high) / $dbu}], y [expr {double([$box yMin]) / $dbu}]"
                    }
                }
            }
        }
    }
}
if {$stray_pads || $stray_rails} {
    error "$stray_pads M9 via pads off their straps, $stray_rails rail via arrays past their rail ends"
}
puts "Grid pads: every M9 pad on its strap, every rail via array within its rail"

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "$unconnected supply pins are unconnected"
}
# check_power_grid alone seeds its search at one point and reports the
# regions joined only through M8 as open; the grid is checked instead from
# the chip's bumps on M9, a 16 um pad every 50 um on each rail
set_pdnsim_source_settings -bump_dx $grid(bump_pitch) -bump_dy $grid(bump_pitch) -bump_size $grid(bump_size)
foreach net_name {VDD VSS} voltage [list $grid(supply_volts) 0.0] {
    set_pdnsim_net_voltage -net $net_name -voltage $voltage
    analyze_power_grid -net $net_name -source_type BUMPS -error_file $build_dir/reports/grid_$net_name.rpt
}

save_stage pdn.odb
