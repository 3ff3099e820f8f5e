# ============================================================================
# eco_function.tcl    Pending FIFO repair as gates on the frozen database
# ============================================================================

set ::clock_tree_built 1

source flow/load_backend.tcl

set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Frozen database on the updated kit
# ----------------------------------------------------------------------------

read_db $::env(FROZEN_DB)
set block [ord::get_db_block]
set db    [ord::get_db]
read_corner_libraries
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_layer_parasitics

# ----------------------------------------------------------------------------
# Registers of the repair
# ----------------------------------------------------------------------------

# Synthesis names a register after its RTL path and flop type, so the name
# up to the dollar sign finds it
proc find_register {path} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string equal -length [string length $path\$] $path\$ $name] && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "register $path: [llength $found] instances found"
    }
    return [lindex $found 0]
}

proc sta_pin {inst pin} {
    return [get_pins [$inst getName]/$pin]
}

proc net_of {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

# info.empty is bit 102 of a pending pass: row, sector and code take the
# twelve bits below the pass information, and empty is its bit 90
set empty_bit     102
set reset_reg     [find_register fifo_rst_n]
set looked_reg    [find_register u_pending_fifo.looked_valid]
set space_reg     [find_register u_pending_fifo.space]
set empty_reg     [find_register u_pending_fifo.head_pass\[$empty_bit\]]
set prefetch_reg  [find_register u_pending_fifo.prefetch_valid]

# The FIFO's RAM is written on in_valid with in_pass as data, and the
# high macro holds bits 64 to 127
set high_macro [$block findInst u_pending_fifo.u_fifo_ram.u_macro_1]
set macro_bit  [expr {$empty_bit - 64}]
if {$high_macro eq "NULL" || ![[$high_macro getMaster] isBlock]} {
    error "the pending FIFO's high RAM macro is missing"
}

# ----------------------------------------------------------------------------
# Stored polarity by constant propagation
# ----------------------------------------------------------------------------

# The value at a pin with some pins held, over both values of each free
# pin; X unless every combination gives the same value
proc held_value {pin held free} {
    set values {}
    set count [expr {1 << [llength $free]}]
    for {set index 0} {$index < $count} {incr index} {
        foreach {hold value} $held {
            set_case_analysis $value $hold
        }
        set bit 0
        foreach hold $free {
            set_case_analysis [expr {($index >> $bit) & 1}] $hold
            incr bit
        }
        lappend values [sta::pin_sim_logic_value $pin]
        foreach hold [concat [dict keys $held] $free] {
            unset_case_analysis $hold
        }
    }
    set values [lsort -unique $values]
    return [expr {[llength $values] == 1 ? [lindex $values 0] : "X"}]
}

# 1 where the register holds the complement of its RTL value, from the
# value that its D pin takes when the RTL's next state is known
proc stored_inverted {register expected held {free {}}} {
    set value [held_value [sta_pin $register D] $held $free]
    if {$value ni {0 1}} {
        error "[$register getName]: D is $value where the RTL gives $expected"
    }
    set inverted [expr {$value != $expected}]
    puts [format "%-48s D %s for RTL %s, stored %s" [$register getName] $value $expected \
        [expr {$inverted ? "inverted" : "true"}]]
    return $inverted
}

# fifo_rst_n samples the rst_n port directly
set reset_inverted [stored_inverted $reset_reg 0 [list [get_ports rst_n] 0]]

# QN of a true register is the complement of its RTL value
set reset_asserted [list [sta_pin $reset_reg QN] [expr {$reset_inverted ? 0 : 1}]]
set looked_inverted [stored_inverted $looked_reg 0 $reset_asserted]
set space_inverted  [stored_inverted $space_reg 1 $reset_asserted]

# ----------------------------------------------------------------------------
# Copies of a signal
# ----------------------------------------------------------------------------

proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# The source of a net behind buffers and inverters, and 1 where an odd
# number of inverters lies between
proc source_of {net} {
    set inverted 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
            return [list $net $inverted]
        }
        set inst [$driver getInst]
        set inverted [expr {$inverted ^ [is_inverter $inst]}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

# Every net that carries the source through buffers and inverters, with
# its inversion
proc copies_of {source} {
    set copies [dict create $source 0]
    set queue  [list $source]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_repeater $inst]} {
                continue
            }
            foreach output [$inst getITerms] {
                set copy [$output getNet]
                if {[$output isOutputSignal] && $copy ne "NULL" && ![dict exists $copies $copy]} {
                    dict set copies $copy [expr {[dict get $copies $net] ^ [is_inverter $inst]}]
                    lappend queue $copy
                }
            }
        }
    }
    return $copies
}

proc distance {net inst} {
    lassign [$inst getLocation] x y
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    return [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
}

# The copy of a signal nearest to a register, in the polarity asked for. A
# signal is its source net and 1 where that net carries the complement.
# Without such a copy an inverter is added on the nearest one.
proc signal_net {signal complement register vt} {
    lassign $signal source source_inverted
    set best       {}
    set best_other {}
    dict for {net inverted} [copies_of $source] {
        set entry [list $net [distance $net $register]]
        if {($inverted ^ $source_inverted) == $complement} {
            if {$best eq "" || [lindex $entry 1] < [lindex $best 1]} {
                set best $entry
            }
        } elseif {$best_other eq "" || [lindex $entry 1] < [lindex $best_other 1]} {
            set best_other $entry
        }
    }
    if {$best ne ""} {
        return [lindex $best 0]
    }
    return [add_gate INVx1 $vt [list A [lindex $best_other 0]] $register]
}

# ----------------------------------------------------------------------------
# Signals of the repair
# ----------------------------------------------------------------------------

# rst_n of the FIFO is the register fifo_rst_n
set reset_signal [list [net_of $reset_reg QN] [expr {!$reset_inverted}]]

# in_valid is the RAM's write enable
set valid_signal [source_of [net_of $high_macro wen_in]]

# head_pass.info.empty is taken from its register, whose polarity is found
# with the RAM's read data and in_pass both 0, the same bit of in_pass being
# the RAM's write data, over both values of prefetch_valid
lassign [source_of [net_of $high_macro "wdata_in\[$macro_bit\]"]] pass_net pass_inverted
set pass_driver [$pass_net getFirstOutput]
set pass_pin    [sta_pin [$pass_driver getInst] [[$pass_driver getMTerm] getName]]
set empty_inverted [stored_inverted $empty_reg 0 \
    [list [sta_pin $high_macro "rdata_out\[$macro_bit\]"] 0 $pass_pin $pass_inverted] \
    [list [sta_pin $prefetch_reg QN]]]
set empty_signal [list [net_of $empty_reg QN] [expr {!$empty_inverted}]]

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

# The update bans cells in its Liberty as dont_use, and the flow's own list
# joins them, so a gate must be free of both
proc allowed_master {name} {
    set cells [get_lib_cells -quiet */$name]
    if {![llength $cells] || [get_property [lindex $cells 0] dont_use]} {
        error "$name is banned or not in the updated kit"
    }
    return [$::db findMaster $name]
}

set gate_index 0
set gates      {}
proc add_gate {function vt inputs near} {
    set master [allowed_master ${function}_ASAP7_75t_$vt]
    set index  [incr ::gate_index]
    set inst   [odb::dbInst_create $::block $master eco_function_cell_$index]
    set output [odb::dbNet_create $::block eco_function_net_$index]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm Y] connect $output
    $inst setLocation {*}[$near getLocation]
    $inst setPlacementStatus PLACED
    lappend ::gates [list $inst $inputs $near]
    return $output
}

# A repair takes the old D net and returns the new one, with new gates in
# the Vt of the old net's driver
proc repair_register {register gate_of} {
    set old_d [net_of $register D]
    regexp {_ASAP7_75t_(\w+)$} [[[[$old_d getFirstOutput] getInst] getMaster] getName] -> vt
    set new_d [apply $gate_of $old_d $vt $register]
    if {$new_d ne $old_d} {
        [$register findITerm D] disconnect
        [$register findITerm D] connect $new_d
    }
}

# A term ANDed into the next state can join the AND gate that drives D
# alone, on the input with the most setup slack, so that the late inputs
# pass no further gate
proc slack_input {old_d register} {
    set driver [[$old_d getFirstOutput] getInst]
    if {![regexp {^AND[2-5]x} [[$driver getMaster] getName]] || [llength [$old_d getITerms]] != 2} {
        return {}
    }
    set best {}
    foreach iterm [$driver getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set ends [find_timing_paths -through [sta_pin $driver [[$iterm getMTerm] getName]] \
            -to [sta_pin $register D] -path_delay max -scenes [sta::find_scene slow]]
        if {![llength $ends]} {
            continue
        }
        set slack [get_property [lindex $ends 0] slack]
        if {$best eq "" || $slack > [lindex $best 1]} {
            set best [list $iterm $slack]
        }
    }
    return [lindex $best 0]
}

# Both registers' D pins, timed before and after the change
set endpoints [list [$looked_reg getName] $looked_reg [$space_reg getName] $space_reg]

proc endpoint_slacks {label} {
    estimate_parasitics -placement
    set lines {}
    foreach {name register} $::endpoints {
        set pin [sta_pin $register D]
        foreach corner {slow fast} {
            foreach kind {max min} {
                set ends  [find_timing_paths -to $pin -path_delay $kind -scenes [sta::find_scene $corner]]
                set slack [get_property [lindex $ends 0] slack]
                lappend lines [format "%-10s %-44s %-4s %-5s %8.1f ps" $label $name $corner \
                    [expr {$kind eq "max" ? "setup" : "hold"}] $slack]
            }
        }
    }
    puts [join $lines \n]
    return $lines
}

set slack_report [endpoint_slacks before]

# looked_valid <= head_valid & !head_pass.info.empty & head_line_valid
repair_register $looked_reg [list {old_d vt register} {
    if {$::looked_inverted} {
        return [add_gate OR2x2 $vt [list A $old_d B [signal_net $::empty_signal 0 $register $vt]] $register]
    }
    set not_empty [signal_net $::empty_signal 1 $register $vt]
    set input     [slack_input $old_d $register]
    if {$input ne ""} {
        set joined [add_gate AND2x2 $vt [list A [$input getNet] B $not_empty] [$input getInst]]
        $input disconnect
        $input connect $joined
        return $old_d
    }
    return [add_gate AND2x2 $vt [list A $old_d B $not_empty] $register]
}]

# space <= space_next & !in_valid, and 1 in reset: the old D and not
# (in_valid and rst_n). in_valid comes late, so it enters the last gate.
repair_register $space_reg [list {old_d vt register} {
    if {$::space_inverted} {
        return [add_gate AO21x1 $vt [list A1 [signal_net $::valid_signal 0 $register $vt] \
            A2 [signal_net $::reset_signal 0 $register $vt] B $old_d] $register]
    }
    return [add_gate OA21x2 $vt [list A1 [signal_net $::valid_signal 1 $register $vt] \
        A2 [signal_net $::reset_signal 1 $register $vt] B $old_d] $register]
}]
global_connect

# ----------------------------------------------------------------------------
# Placement beside the registers
# ----------------------------------------------------------------------------

# Every frozen cell is held while the new gates are legalised, so only the
# gates move, to the free sites nearest their registers
remove_fillers
set new_cells [lmap gate $gates {lindex $gate 0}]
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

lappend slack_report {*}[endpoint_slacks after]

# ----------------------------------------------------------------------------
# Report and database
# ----------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
set summary [open $reports/eco_function.txt w]
puts $summary "Gates"
foreach gate $gates {
    lassign $gate inst inputs near
    lassign [$inst getLocation] x y
    lassign [$near getLocation] near_x near_y
    set pins {}
    foreach {pin net} $inputs {
        lappend pins $pin=[$net getName]
    }
    puts $summary [format "%-22s %-22s %-22s Y=%s at (%.3f, %.3f), %.2f um from %s" [$inst getName] \
        [[$inst getMaster] getName] [join $pins " "] [[[$inst findITerm Y] getNet] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {double(abs($x - $near_x) + abs($y - $near_y)) / $dbu}] [$near getName]]
}
puts $summary ""
puts $summary "Slack at the registers' D pins, placement estimates"
puts $summary [join $slack_report \n]
close $summary
puts [exec cat $reports/eco_function.txt]

save_stage eco_function.odb
