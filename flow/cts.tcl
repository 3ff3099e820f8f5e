# ============================================================================
# cts.tcl    Clock trees for clk and ctrl_clk, macro clocks on leaves
# ============================================================================

source flow/load_backend.tcl
open_stage_corners placed.odb
set_routing_limits
set_wire_rc -clock -layer $place(clock_wire_layer)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock gates at their registers
# ----------------------------------------------------------------------------

# Synthesis gives each enable one gate, whose registers spread up to 130 um,
# and the tree behind such a gate came out deeper than the free registers'.
# Each gate is copied once for every group of its registers no wider than
# cts(gate_diameter), and each copy stands at the centre of its group.
proc split_sinks {sinks} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set limit  [expr {$::cts(gate_diameter) * [[ord::get_db_block] getDbUnitsPerMicron]}]
    if {max($width, $height) <= $limit && [llength $sinks] <= $::cts(gate_sinks)} {
        return [list $sinks]
    }
    set axis   [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

set copies 0
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set sinks  {}
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    if {![llength $sinks]} {
        continue
    }
    set index 0
    foreach group [split_sinks $sinks] {
        set x 0
        set y 0
        foreach sink $group {
            incr x [lindex $sink 1]
            incr y [lindex $sink 2]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy_$index]
            set net  [odb::dbNet_create $block [$output getName]_copy_$index]
            $net setSigType CLOCK
            foreach pin {CLK ENA SE} {
                set source [[$gate findITerm $pin] getNet]
                if {$source ne "NULL"} {
                    [$copy findITerm $pin] connect $source
                }
            }
            [$copy findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr index
    }
}
puts "[llength $gates] clock gates, $copies copies added"

# Each enable now drives several gates across the unit, and scan_en reaches
# every copy, which repair skips while it is held by case analysis
estimate_parasitics -placement
unset_case_analysis [get_ports $scan(enable_port)]
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
set_case_analysis 0 [get_ports $scan(enable_port)]
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the registers that they talk to. Their clock pins are taken off
# before the tree is built and hung on its leaves afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] has no clock"
        }
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "Took [llength $macro_clocks] macro clock pins off the tree"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The builder's dummy loads stop it here (CTS-0118, no physical master for
# its inverter), so leaves are balanced by the tree alone. It takes clock
# gates as sinks of a tree of their own, beside the free registers' tree, and
# balances the two with delay buffers. Its macro clustering is the one for
# gates, which it grouped by four over up to 168 um by default.
clock_tree_synthesis \
    -root_buf                      $cts(root_buffer) \
    -buf_list                      $cts(buffers) \
    -sink_clustering_enable \
    -sink_clustering_size          $cts(cluster_size) \
    -sink_clustering_max_diameter  $cts(cluster_diameter) \
    -macro_clustering_size         $cts(gate_cluster_size) \
    -macro_clustering_max_diameter $cts(gate_cluster_diameter) \
    -apply_ndr none \
    -dont_use_dummy_load

# ----------------------------------------------------------------------------
# Clock gates with one buffer at most
# ----------------------------------------------------------------------------

# The builder puts a root and two or more leaf buffers under every gate,
# whatever its load: in run R12, B had 2,728 tree buffers under its 786
# gates of 1 to 41 registers each. With cts(gate_direct_sinks) set, the
# tree under a gate copy with at most that many registers, within a box of
# cts(gate_direct_span) half perimeter, is taken out and the gate drives
# them itself, or through one buffer where the registers'
# clock-pin slew at SS would exceed cts(gate_slew_ss). The clock-pin slew
# limit holds at TT, where slews ran 1.24 to 1.59 times smaller than at SS
# on these nets, the least where the wire sets the slew.
proc gate_tree {gate} {
    set buffers {}
    set sinks   {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match clkbuf* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $buffers $sinks]
}

# Worst clock-pin slew over the loads of a net, at the slow corner, in ps
proc worst_sink_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin  [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Half perimeter of the box around a list of pins' cells, in um
proc sink_span {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

proc take_out_gate_trees {limit span} {
    set block   [ord::get_db_block]
    set gates   {}
    set removed 0
    set kept    0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm GCLK] getNet] eq "NULL"} {
            continue
        }
        lassign [gate_tree $gate] buffers sinks
        if {![llength $buffers]} {
            continue
        }
        if {[llength $sinks] > $limit || [sink_span $sinks] > $span} {
            incr kept
            continue
        }
        set output [[$gate findITerm GCLK] getNet]
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $output
        }
        foreach buffer $buffers {
            set net [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            if {![llength [$net getITerms]]} {
                odb::dbNet_destroy $net
            }
            incr removed
        }
        lappend gates $gate
    }
    puts "[llength $gates] gates without their trees, $removed tree buffers removed, $kept trees kept"
    return $gates
}

# One buffer at the registers' centre where a gate alone is too slow,
# upsized along cts(gate_buffers) until the slew is met
proc buffer_slow_gates {gates} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set_propagated_clock [all_clocks]
    set buffered [dict create]
    for {set round 0} {$round <= [llength $::cts(gate_buffers)]} {incr round} {
        estimate_parasitics -placement
        set slow {}
        foreach gate $gates {
            set net [[$gate findITerm GCLK] getNet]
            if {[dict exists $buffered [$gate getName]]} {
                set net [[[lindex [dict get $buffered [$gate getName]] 0] findITerm Y] getNet]
            }
            if {[worst_sink_slew $net] > $::cts(gate_slew_ss)} {
                lappend slow $gate
            }
        }
        puts "Round $round: [llength $slow] gates over [format %.0f $::cts(gate_slew_ss)] ps at SS, [dict size $buffered] buffered"
        if {![llength $slow] || $round == [llength $::cts(gate_buffers)]} {
            break
        }
        foreach gate $slow {
            set output [[$gate findITerm GCLK] getNet]
            if {[dict exists $buffered [$gate getName]]} {
                lassign [dict get $buffered [$gate getName]] buffer sta_buffer
                set next [lindex $::cts(gate_buffers) [expr {[lsearch $::cts(gate_buffers) [[$buffer getMaster] getName]] + 1}]]
                if {$next ne ""} {
                    replace_cell $sta_buffer [lindex [get_lib_cells $next] 0]
                }
                continue
            }
            set x 0
            set y 0
            set count 0
            foreach iterm [$output getITerms] {
                if {![$iterm isOutputSignal]} {
                    lassign [[$iterm getInst] getLocation] sink_x sink_y
                    incr x $sink_x
                    incr y $sink_y
                    incr count
                }
            }
            set location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]]
            set sta_buffer [insert_buffer -buffer_cell [lindex $::cts(gate_buffers) 0] \
                -net [get_nets [$output getName]] -location $location \
                -buffer_name clkbuf_gate_[$gate getName] -net_name clknet_gate_[$gate getName]]
            dict set buffered [$gate getName] [list [sta::sta_to_db_inst $sta_buffer] $sta_buffer]
        }
    }
    estimate_parasitics -placement
    set worst 0.0
    foreach gate $gates {
        set net [[$gate findITerm GCLK] getNet]
        if {[dict exists $buffered [$gate getName]]} {
            set net [[[lindex [dict get $buffered [$gate getName]] 0] findITerm Y] getNet]
        }
        set worst [expr {max($worst, [worst_sink_slew $net])}]
    }
    set sizes [dict create]
    dict for {name entry} $buffered {
        dict incr sizes [[[lindex $entry 0] getMaster] getName]
    }
    puts [format "%d gates drive their registers, %d through one buffer (%s); worst clock-pin slew %.1f ps at SS" \
        [expr {[llength $gates] - [dict size $buffered]}] [dict size $buffered] $sizes $worst]
}

set open_gates {}
if {[info exists cts(gate_direct_sinks)]} {
    set open_gates [take_out_gate_trees $cts(gate_direct_sinks) $cts(gate_direct_span)]
}

# ----------------------------------------------------------------------------
# Macro clock pins onto the leaves
# ----------------------------------------------------------------------------

# Each macro gets a buffer of its own beside its clock pins, driven from the
# net with the nearest driver among those that feed leaf buffers of registers
# or clock gates. One leaf net for several macros gave 180 fF of wire and
# 300 ps of slew. The nearest leaf buffer put tag macro 0 at the far end of an
# 80 um branch, 160 ps after the registers that feed it at FF once routed.
# A macro on a gate leaf is clocked ahead of the gated registers by the gate
# and its buffer, which the macros' 50 ps hold time can use.
proc drives_sinks {net} {
    foreach load [$net getITerms] {
        if {[string match {[DS][DF]F*} [[[$load getInst] getMaster] getName]] || [string match ICG* [[[$load getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc leaf_buffers_below {net} {
    set leaves  {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            set deeper 0
            foreach load [$output getITerms] {
                if {![$load isOutputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
                    set deeper 1
                }
            }
            if {$deeper} {
                lappend pending $output
            } elseif {[drives_sinks $output]} {
                lappend leaves $inst
            }
        }
    }
    return $leaves
}

set macro_pins {}
foreach entry $macro_clocks {
    lassign $entry iterm net_name
    dict lappend macro_pins [[$iterm getInst] getName] $entry
}

dict for {macro_name entries} $macro_pins {
    set macro    [$block findInst $macro_name]
    set net_name [lindex $entries 0 1]
    set net      [$block findNet $net_name]
    set box      [[lindex $entries 0 0] getBBox]
    set pin_x    [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y    [expr {([$box yMin] + [$box yMax]) / 2}]

    set best      {}
    set best_dist {}
    foreach leaf [leaf_buffers_below $net] {
        set driver [[[$leaf findITerm A] getNet] getFirstOutput]
        lassign [[$driver getInst] getLocation] x y
        set dist [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best_dist eq "" || $dist < $best_dist} {
            set best      $leaf
            set best_dist $dist
        }
    }

    if {$best eq ""} {
        foreach entry $entries {
            [lindex $entry 0] connect $net
        }
        puts "$macro_name back on $net_name, which has no tree"
        continue
    }

    set source   [[$best findITerm A] getNet]
    set buffer   [odb::dbInst_create $block [$best getMaster] clkbuf_macro_[incr macro_index]]
    set clock    [odb::dbNet_create $block clknet_macro_$macro_index]
    $clock setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $clock
    foreach entry $entries {
        [lindex $entry 0] connect $clock
    }

    # Beside the pins, outside the macro's halo; legalized with the repair
    set side [expr {[$macro getOrient] in $floorplan(pins_west) ? -1 : 1}]
    $buffer setLocation [expr {$pin_x + $side * round(3.0 * [$block getDbUnitsPerMicron])}] $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%s clocked by %s from %s, %.1f um from the driver" $macro_name [$buffer getName] [$source getName] \
        [expr {double($best_dist) / [$block getDbUnitsPerMicron]}]]
}

# ----------------------------------------------------------------------------
# Clock port buffers
# ----------------------------------------------------------------------------

# The port's driver of the specification (BUFx2) gave 320 ps of slew on the
# wire to the root, so a strong buffer stands at each clock pin
foreach port {clk ctrl_clk} {
    set bterm [$block findBTerm $port]
    set box   [$bterm getBBox]
    set dbu   [$block getDbUnitsPerMicron]
    set x     [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y     [expr {double([$box yMax]) / $dbu + 2.0}]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cts(port_buffer) -net [get_nets $port] \
        -location [list $x $y] -buffer_name clkbuf_port_$port -net_name clknet_port_$port]]
    set port_net($port) [[$buffer findITerm Y] getNet]
}

# ----------------------------------------------------------------------------
# Buffers under the gates without trees
# ----------------------------------------------------------------------------

if {[llength $open_gates]} {
    buffer_slow_gates $open_gates
}

# ----------------------------------------------------------------------------
# ctrl_clk insertion matched to clk
# ----------------------------------------------------------------------------

# The control tree has a tenth of the registers and came out 300 ps shorter
# than the core tree at SS, which paths between the clocks would see as skew.
# Buffers at its root bring its mean register arrival up to the core's.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals

set root_net  $port_net(ctrl_clk)
set chain     0
set per_stage {}
for {set round 0} {$round < 4} {incr round} {
    set short [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival ctrl_clk slow]}]
    puts [format "ctrl_clk %.1f ps short of clk at SS" $short]
    if {$short < $cts(balance_tolerance)} {
        break
    }
    set count [expr {$per_stage eq "" ? 1 : max(1, int(round($short / $per_stage)))}]
    set before [mean_clock_arrival ctrl_clk slow]
    set driver [$root_net getFirstOutput]
    lassign [[$driver getInst] getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    for {set stage 0} {$stage < $count} {incr stage} {
        incr chain
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cts(delay_buffer) \
            -net [get_nets [$root_net getName]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]] \
            -buffer_name clkbuf_delay_ctrl_clk -net_name clknet_delay_ctrl_clk]]
        set root_net [[$buffer findITerm Y] getNet]
    }
    estimate_parasitics -placement
    set per_stage [expr {([mean_clock_arrival ctrl_clk slow] - $before) / $count}]
}
puts "ctrl_clk root delayed by $chain buffers"

# ----------------------------------------------------------------------------
# Insertion of the two trees
# ----------------------------------------------------------------------------

report_clock_arrivals
report_clock_skew -digits 1

# ----------------------------------------------------------------------------
# Port registers into their band
# ----------------------------------------------------------------------------

# The builder meets the port registers' band on estimates only loosely, and
# routing moves arrivals by 10 to 20 ps. Where cts(port_band_margin) is set,
# registers on trunk nets get a buffer of their own and early port registers
# get delay buffers here, aimed that far inside the band, with the same
# procedures that the repair after routing runs as a backstop.
if {[info exists cts(port_band_margin)]} {
    source flow/repair_tools.tcl
    set repair(port_band_margin) $cts(port_band_margin)
    set trunk_sinks [buffer_trunk_registers]
    set delayed     [delay_early_port_registers]
    puts "Tree: $trunk_sinks registers on trunk nets buffered, $delayed port registers delayed"
    estimate_parasitics -placement
    report_clock_arrivals
}

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

if {[info exists scan(leaf_order)] && $scan(leaf_order)} {
    source flow/scan_restitch.tcl
    restitch_by_leaf $build_dir/scan_chains.txt
}

save_stage clock_tree.odb
