# ============================================================================
# pdn_bars.tcl    M8 bars over narrow macros and their rule check
# ============================================================================

# pdn.tcl sources this file when grid(bar_masters) is set. The procedures
# work on whatever database is open, so that a routed layout can be given
# the same bars and checked the same way.

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# Rules in database units
proc to_dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc bar_rules {} {
    global grid
    set rules [dict create \
        width     [to_dbu $grid(bar_width)] \
        widest    [expr {[to_dbu $grid(bar_wide)] - 1}] \
        long_run  [to_dbu $grid(m8_long_run)] \
        space     [to_dbu [lindex $grid(m8_space) 0]] \
        space_run [to_dbu [lindex $grid(m8_space) 1]] \
        step      [to_dbu $grid(bar_step)] \
        cut_space [to_dbu $grid(v8_space)]]
    dict set rules by_edge [lmap value $grid(m8_space_by_edge) {to_dbu $value}]
    return $rules
}

# Spacing of two facing M8 edges
proc m8_space_needed {rules run lengths} {
    set space [dict get $rules [expr {$run >= [dict get $rules long_run] ? "space" : "space_run"}]]
    foreach length $lengths {
        foreach {from to value} [dict get $rules by_edge] {
            if {$length >= $from && $length < $to} {
                set space [expr {max($space, $value)}]
            }
        }
    }
    return $space
}

# Conflict of a bar with one M8 box as {kind needed gap}, or "" where the
# deck has nothing against the pair. A box of the bar's own net that
# touches the bar merges with it, so the two must stay under the wide class
# and leave no edge shorter than grid(bar_step). The deck measures spacing
# by projection, so boxes that face each other only across a corner are
# left alone. Unsized, the bar's own width sets no spacing class, for a bar
# whose other edge is not chosen yet.
proc bar_conflict {rules bar box own {sized 1}} {
    lassign $bar x0 y0 x1 y1
    lassign $box a0 b0 a1 b1
    set over_x  [expr {min($x1, $a1) - max($x0, $a0)}]
    set over_y  [expr {min($y1, $b1) - max($y0, $b0)}]
    set lengths [list [expr {$x1 - $x0}] [expr {$a1 - $a0}] [expr {$b1 - $b0}]]
    if {$sized} {
        lappend lengths [expr {$y1 - $y0}]
    }
    set run     [expr {$over_x > 0 ? $over_x : $over_y}]
    set needed  [m8_space_needed $rules $run $lengths]

    if {$over_x >= 0 && $over_y >= 0 && $over_x + $over_y > 0} {
        if {!$own} {
            return [list short $needed]
        }
        if {max($y1, $b1) - min($y0, $b0) > [dict get $rules widest]} {
            return [list wide $needed]
        }
        set inside_y [expr {$b0 >= $y0 && $b1 <= $y1}]
        if {$a0 <= $x0 && $a1 >= $x1} {
            # A strap runs past both ends, so an edge is left only where
            # the bar stands out of it
            set steps [list [expr {$b0 - $y0}] [expr {$y1 - $b1}]]
            if {$y0 < $b0 || $y1 > $b1} {
                lappend steps [expr {$x0 - $a0}] [expr {$a1 - $x1}]
            }
        } elseif {$a0 >= $x0 && $a1 <= $x1 && $inside_y} {
            return ""
        } else {
            set steps [list [expr {abs($b0 - $y0)}] [expr {abs($b1 - $y1)}]]
            if {!$inside_y} {
                lappend steps [expr {abs($a0 - $x0)}] [expr {abs($a1 - $x1)}]
            }
        }
        foreach step $steps {
            if {$step > 0 && $step < [dict get $rules step]} {
                return [list step $needed]
            }
        }
        return ""
    }

    if {$over_x > 0} {
        set gap [expr {-$over_y}]
    } elseif {$over_y > 0} {
        set gap [expr {-$over_x}]
    } else {
        return ""
    }
    if {$gap < $needed} {
        return [list space $needed $gap]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

# Via shapes by layer, kept for each master
proc via_master_boxes {via x y layer_name} {
    global via_shapes
    if {![info exists via_shapes($via,$layer_name)]} {
        set via_shapes($via,$layer_name) {}
        foreach shape [$via getBoxes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
                lappend via_shapes($via,$layer_name) [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return [lmap shape $via_shapes($via,$layer_name) {
        lassign $shape x0 y0 x1 y1
        list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    }]
}

proc via_master {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return $via
}

# M8 and V8 boxes of a net, vias included
proc net_boxes {net_name} {
    set boxes {M8 {} V8 {}}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lassign [$box getViaXY] x y
                foreach layer_name {M8 V8} {
                    dict lappend boxes $layer_name {*}[via_master_boxes [via_master $box] $x $y $layer_name]
                }
            } elseif {[set layer_name [[$box getTechLayer] getName]] in {M8 V8}} {
                dict lappend boxes $layer_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# M8 stripes short of the die's width
proc bar_boxes {net_name} {
    set die  [[ord::get_db_block] getDieArea]
    set bars {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" && [$box getWireShapeType] eq "STRIPE"
                && ([$box xMin] > [$die xMin] || [$box xMax] < [$die xMax])} {
                lappend bars [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $bars
}

# Boxes in rows of 1 um
proc bin_rows {bins_name boxes} {
    upvar $bins_name bins
    set size [to_dbu 1.0]
    foreach box $boxes {
        for {set row [expr {[lindex $box 1] / $size}]} {$row <= [lindex $box 3] / $size} {incr row} {
            lappend bins($row) $box
        }
    }
}

# Boxes near a range. Boxes of a bar's own net go without those that
# another box covers whole, since the deck sees only the merged shape.
proc rows_near {bins_name x_low y_low x_high y_high {merged 0}} {
    upvar $bins_name bins
    set size  [to_dbu 1.0]
    set found {}
    for {set row [expr {$y_low / $size}]} {$row <= $y_high / $size} {incr row} {
        if {![info exists bins($row)]} {
            continue
        }
        foreach box $bins($row) {
            lassign $box a0 b0 a1 b1
            if {$a1 >= $x_low && $a0 <= $x_high && $b1 >= $y_low && $b0 <= $y_high} {
                lappend found $box
            }
        }
    }
    set found [lsort -unique $found]
    if {!$merged} {
        return $found
    }
    set kept  {}
    foreach box $found {
        lassign $box a0 b0 a1 b1
        set covered 0
        foreach other $found {
            lassign $other c0 d0 c1 d1
            if {$other ne $box && $c0 <= $a0 && $d0 <= $b0 && $c1 >= $a1 && $d1 >= $b1} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend kept $box
        }
    }
    return $kept
}

# Entries of the rows over a y range
proc rows_at {bins_name y_low y_high} {
    upvar $bins_name bins
    set size  [to_dbu 1.0]
    set found {}
    for {set row [expr {$y_low / $size}]} {$row <= $y_high / $size} {incr row} {
        if {[info exists bins($row)]} {
            lappend found {*}$bins($row)
        }
    }
    return [lsort -unique $found]
}

# Gap between two cuts
proc cut_distance {cut other} {
    lassign $cut x0 y0 x1 y1
    lassign $other a0 b0 a1 b1
    set dx [expr {max(0, max($a0 - $x1, $x0 - $a1))}]
    set dy [expr {max(0, max($b0 - $y1, $y0 - $b1))}]
    return [expr {hypot($dx, $dy)}]
}

# ----------------------------------------------------------------------------
# Bars
# ----------------------------------------------------------------------------

# Fits a bar over a pin row as {low high}, or "" where no bar that covers
# the pin keeps the rules. Its edges are taken from the set width around the
# pin and from the boxes near it, either on an edge of a box of its own net,
# so that the bar takes the box in, or at the deck's spacing clear of a box.
# The set width is kept where the deck allows it, else the widest bar.
proc fit_bar {rules x0 x1 center pin_low pin_high own_boxes other_boxes} {
    set half   [expr {[dict get $rules width] / 2}]
    set widest [dict get $rules widest]
    set lows   [list [expr {$center - $half}]]
    set highs  [list [expr {$center + $half}]]
    set above  {}
    set below  {}
    foreach own {0 1} boxes [list $other_boxes $own_boxes] {
        foreach box $boxes {
            lassign $box a0 b0 a1 b1
            set run    [expr {min($x1, $a1) - max($x0, $a0)}]
            set needed [m8_space_needed $rules $run [list [expr {$a1 - $a0}] [expr {$b1 - $b0}]]]
            lappend lows  [expr {$b1 + $needed}]
            lappend highs [expr {$b0 - $needed}]
            if {$own} {
                lappend lows  $b0 $b1 [expr {$b1 - $widest}]
                lappend highs $b0 $b1 [expr {$b0 + $widest}]
            }
            if {$b0 > $pin_high} {
                lappend above [list $own $box]
            } elseif {$b1 < $pin_low} {
                lappend below [list $own $box]
            }
        }
    }

    # Edges clear on their own side
    set good_highs {}
    foreach high [lsort -integer -unique $highs] {
        if {$high < $pin_high || $high - $pin_low > $widest} {
            continue
        }
        set good 1
        foreach entry $above {
            lassign $entry own box
            if {[lindex [bar_conflict $rules [list $x0 $pin_low $x1 $high] $box $own 0] 0] in {space short}} {
                set good 0
                break
            }
        }
        if {$good} {
            lappend good_highs $high
        }
    }
    set good_lows {}
    foreach low [lsort -integer -unique $lows] {
        if {$low > $pin_low || $pin_high - $low > $widest} {
            continue
        }
        set good 1
        foreach entry $below {
            lassign $entry own box
            if {[lindex [bar_conflict $rules [list $x0 $low $x1 $pin_high] $box $own 0] 0] in {space short}} {
                set good 0
                break
            }
        }
        if {$good} {
            lappend good_lows $low
        }
    }

    # Set width first, then height, then centring
    set pairs {}
    foreach low $good_lows {
        foreach high $good_highs {
            if {$high - $low <= $widest} {
                set nominal [expr {$low == $center - $half && $high == $center + $half ? 0 : 1}]
                lappend pairs [list $nominal [expr {$low - $high}] [expr {abs($low + $high - 2 * $center)}] $low $high]
            }
        }
    }
    foreach pair [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $pairs]]]] {
        lassign $pair nominal height offset low high
        set clear 1
        foreach own {0 1} boxes [list $other_boxes $own_boxes] {
            foreach box $boxes {
                if {[bar_conflict $rules [list $x0 $low $x1 $high] $box $own] ne ""} {
                    set clear 0
                    break
                }
            }
            if {!$clear} {
                break
            }
        }
        if {$clear} {
            return [list $low $high]
        }
    }
    return ""
}

# Copy of a stack's via with fewer cut columns
proc narrow_via {template columns} {
    set block [ord::get_db_block]
    set name  "[$template getName]_$columns"
    set via   [$block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    set params [$template getViaParams]
    $params setNumCutCols $columns
    set via [odb::dbVia_create $block $name]
    $via setViaParams $params
    return $via
}

# Via for a strap at a pin row as {via x}, or "" where none keeps V8.S.1-2
# to the cuts around it. The stack's own via is tried first, then copies
# with fewer columns, moved along the strap by half a cut pitch at a time
# as far as their M9 pad stays on it.
proc place_bar_via {template strap_low strap_high y space bins_name} {
    upvar $bins_name bins
    set center  [expr {($strap_low + $strap_high) / 2}]
    set columns 1
    set pitch   0
    if {[$template hasParams]} {
        set params  [$template getViaParams]
        set columns [$params getNumCutCols]
        set pitch   [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
    }
    for {set count $columns} {$count >= 1} {incr count -1} {
        set via [expr {$count == $columns ? $template : [narrow_via $template $count]}]
        set pad [via_master_boxes $via 0 0 M9]
        set reach [expr {($strap_high - $strap_low) / 2 - max(-[lindex $pad 0 0], [lindex $pad 0 2])}]
        set shifts {0}
        for {set shift [expr {$pitch / 2}]} {$pitch > 0 && $shift <= $reach} {incr shift [expr {$pitch / 2}]} {
            lappend shifts -$shift $shift
        }
        foreach shift $shifts {
            set x     [expr {$center + $shift}]
            set clear 1
            foreach cut [via_master_boxes $via $x $y V8] {
                lassign $cut c0 d0 c1 d1
                foreach other_cut [rows_at bins [expr {$d0 - $space}] [expr {$d1 + $space}]] {
                    if {[cut_distance $cut $other_cut] < $space} {
                        set clear 0
                        break
                    }
                }
                if {!$clear} {
                    break
                }
            }
            if {$clear} {
                return [list $via $x]
            }
        }
        if {$pitch == 0} {
            break
        }
    }
    return ""
}

# A narrow macro has one strap of each net fully over it, and a bump column
# that misses that strap feeds the macro only through the 0.36 um M8
# straps. Each supply pin row of the macros in grid(bar_masters) therefore
# gets an M8 bar of its net across every M9 strap of that net over the
# macro. A strap without a full macro stack in the bar gets a copy of the
# stack's V8 via, or one with fewer cut columns where the full one would
# come within V8.S.1-2 of another cut. A bar is drawn only where it ties two
# straps. VDD is drawn first, since the narrow macros limit that rail.
proc draw_bars {} {
    global grid
    set block  [ord::get_db_block]
    set rules  [bar_rules]
    set reach  [expr {[dict get $rules widest] + [lindex [dict get $rules by_edge] end]}]
    set space  [dict get $rules cut_space]
    set m8     [[ord::get_db_tech] findLayer M8]
    set bars   0
    set vias   0
    set weak   0
    set narrow 0
    set failed 0
    set loose  0
    set boxes  [dict create VDD [net_boxes VDD] VSS [net_boxes VSS]]

    foreach net_name {VDD VSS} {
        set other_net [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
        array unset own_rows
        array unset other_rows
        array unset cut_rows
        array unset stack_rows
        bin_rows own_rows   [dict get $boxes $net_name M8]
        bin_rows other_rows [dict get $boxes $other_net M8]
        bin_rows cut_rows   [concat [dict get $boxes $net_name V8] [dict get $boxes $other_net V8]]

        # V8 cuts with their via's span
        set stacks {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    continue
                }
                foreach cut [via_master_boxes [via_master $box] {*}[$box getViaXY] V8] {
                    lappend stacks [list {*}$cut [$box xMin] [$box xMax] [via_master $box]]
                }
            }
        }
        bin_rows stack_rows $stacks

        set straps {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box getWireShapeType] eq "STRIPE"} {
                    lappend straps [list [$box xMin] [$box xMax]]
                }
            }
        }
        set bar_wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]

        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ni $grid(bar_masters)} {
                continue
            }
            set box      [$inst getBBox]
            set crossing {}
            foreach strap $straps {
                if {[lindex $strap 1] > [$box xMin] && [lindex $strap 0] < [$box xMax]} {
                    lappend crossing $strap
                }
            }
            if {[llength $crossing] < 2} {
                continue
            }
            set x0 [tcl::mathfunc::min {*}[lmap strap $crossing {lindex $strap 0}]]
            set x1 [tcl::mathfunc::max {*}[lmap strap $crossing {lindex $strap 1}]]

            set pins {}
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getName] ne $net_name} {
                    continue
                }
                foreach geometry [$iterm getGeometries] {
                    lassign $geometry layer pin
                    if {$layer ne "NULL" && [$layer getName] eq "M4"} {
                        lappend pins [list [$pin yMin] [$pin yMax]]
                    }
                }
            }

            # Via of the macro's own stacks
            set template ""
            foreach pin $pins {
                lassign $pin pin_low pin_high
                foreach stack [rows_at stack_rows $pin_low $pin_high] {
                    lassign $stack c0 d0 c1 d1 via_low via_high via
                    if {$d0 + $d1 == $pin_low + $pin_high && [lsearch -exact $crossing [list $via_low $via_high]] >= 0} {
                        set template $via
                        break
                    }
                }
                if {$template ne ""} {
                    break
                }
            }
            if {$template eq ""} {
                continue
            }

            foreach pin $pins {
                lassign $pin pin_low pin_high
                set center [expr {($pin_low + $pin_high) / 2}]
                set own    [rows_near own_rows [expr {$x0 - $reach}] [expr {$center - $reach}] \
                    [expr {$x1 + $reach}] [expr {$center + $reach}] 1]
                set other  [rows_near other_rows [expr {$x0 - $reach}] [expr {$center - $reach}] \
                    [expr {$x1 + $reach}] [expr {$center + $reach}]]
                set fit    [fit_bar $rules $x0 $x1 $center $pin_low $pin_high $own $other]
                if {$fit eq ""} {
                    incr failed
                    continue
                }
                lassign $fit low high

                # Ties to the straps
                set new_vias  {}
                set ties      0
                set weak_ties 0
                set inside    [rows_at stack_rows $low $high]
                foreach strap $crossing {
                    lassign $strap strap_low strap_high
                    set full  0
                    set inner 0
                    foreach stack $inside {
                        lassign $stack c0 d0 c1 d1 via_low via_high
                        if {$c0 >= $strap_low && $c1 <= $strap_high && $d0 >= $low && $d1 <= $high} {
                            set inner 1
                            if {$via_low == $strap_low && $via_high == $strap_high} {
                                set full 1
                            }
                        }
                    }
                    if {$full} {
                        incr ties
                        continue
                    }
                    set placed [place_bar_via $template $strap_low $strap_high $center $space cut_rows]
                    if {$placed ne ""} {
                        lappend new_vias $placed
                        incr ties
                    } elseif {$inner} {
                        incr ties
                        incr weak_ties
                    }
                }
                if {$ties < 2} {
                    incr loose
                    continue
                }

                odb::dbSBox_create $bar_wire $m8 $x0 $low $x1 $high STRIPE
                bin_rows own_rows [list [list $x0 $low $x1 $high]]
                dict with boxes $net_name {
                    lappend M8 [list $x0 $low $x1 $high]
                }
                incr bars
                incr weak $weak_ties
                foreach placed $new_vias {
                    lassign $placed via via_x
                    set box  [odb::dbSBox_create $bar_wire $via $via_x $center STRIPE]
                    set cuts [via_master_boxes $via $via_x $center V8]
                    bin_rows cut_rows $cuts
                    dict with boxes $net_name {
                        lappend V8 {*}$cuts
                        lappend M8 {*}[via_master_boxes $via $via_x $center M8]
                    }
                    bin_rows stack_rows [lmap cut $cuts {list {*}$cut [$box xMin] [$box xMax] $via}]
                    incr vias
                    if {$via ne $template} {
                        incr narrow
                    }
                }
            }
        }
    }
    puts "Macro bars: $bars M8 bars over [llength $grid(bar_masters)] macro types, $vias V8 vias added\
        ($narrow with fewer cuts than the stacks), $weak straps tied only by a cut already in their bar; $failed pin rows found no bar within the M8 rules,\
        $loose tied fewer than two straps"
}

# ----------------------------------------------------------------------------
# Bar check
# ----------------------------------------------------------------------------

# Every bar is held to the deck's M8 rules against each M8 box of either
# net that it does not merge with, and its V8 cuts to V8.S.1-2. Any miss
# stops the stage, since only the sign-off's DRC would see it otherwise,
# and that on a sample of windows.
proc check_bars {} {
    set rules  [bar_rules]
    set reach  [expr {[dict get $rules widest] + [lindex [dict get $rules by_edge] end]}]
    set space  [dict get $rules cut_space]
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    set count  0
    set misses 0
    set shown  0
    set kinds  {}
    set boxes  [dict create VDD [net_boxes VDD] VSS [net_boxes VSS]]
    foreach net_name {VDD VSS} {
        set other_net [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
        array unset own_rows
        array unset other_rows
        array unset cut_rows
        bin_rows own_rows   [dict get $boxes $net_name M8]
        bin_rows other_rows [dict get $boxes $other_net M8]
        bin_rows cut_rows   [concat [dict get $boxes $net_name V8] [dict get $boxes $other_net V8]]

        foreach bar [bar_boxes $net_name] {
            incr count
            lassign $bar x0 y0 x1 y1
            set found {}
            if {$y1 - $y0 > [dict get $rules widest]} {
                dict incr kinds wide
                lappend found "is [expr {double($y1 - $y0) / $dbu}] um wide"
            }
            foreach own {1 0} rows {own_rows other_rows} net [list $net_name $other_net] {
                set near [rows_near $rows [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}] $own]
                foreach box $near {
                    if {$box eq $bar} {
                        continue
                    }
                    set conflict [bar_conflict $rules $bar $box $own]
                    if {$conflict eq ""} {
                        continue
                    }
                    lassign $conflict kind needed gap
                    set place [join [lmap value $box {format %.3f [expr {double($value) / $dbu}]}] " "]
                    dict incr kinds $kind
                    switch $kind {
                        space {lappend found "$gap nm from $net M8 at ($place), $needed nm needed"}
                        short {lappend found "overlaps $net M8 at ($place)"}
                        wide  {lappend found "merges with $net M8 at ($place) to the wide class"}
                        step  {lappend found "merges with $net M8 at ($place), leaving an edge under [dict get $rules step] nm"}
                    }
                }
            }
            foreach cut [rows_at cut_rows $y0 $y1] {
                lassign $cut c0 d0 c1 d1
                if {$c0 < $x0 || $c1 > $x1 || $d0 < $y0 || $d1 > $y1} {
                    continue
                }
                foreach other_cut [rows_at cut_rows [expr {$d0 - $space}] [expr {$d1 + $space}]] {
                    if {$other_cut ne $cut && [set distance [cut_distance $cut $other_cut]] < $space} {
                        dict incr kinds cut
                        lappend found "V8 cut at ([join [lmap value $cut {format %.3f [expr {double($value) / $dbu}]}] " "])\
                            [format %.0f $distance] nm from another"
                    }
                }
            }
            foreach line $found {
                incr misses
                if {[incr shown] <= 20} {
                    puts "Bar of $net_name at ([join [lmap value $bar {format %.3f [expr {double($value) / $dbu}]}] " "]): $line"
                }
            }
        }
    }
    if {!$count} {
        error "no M8 bars to check"
    }
    if {$misses} {
        puts "Bar check misses by kind: [join [lmap {kind number} $kinds {list $kind $number}] {, }]"
        error "$misses misses of the deck's M8 and V8 rules at $count M8 bars"
    }
    puts "Bar check: $count M8 bars keep the deck's M8 spacing, edge and width rules and V8.S.1-2"
}
