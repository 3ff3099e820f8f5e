# ============================================================================
# scan_restitch.tcl    Scan chains regrouped by clock leaf after the tree
# ============================================================================

# Sourced by cts.tcl once the tree is built. Chain links between registers
# on different clock leaves carry the skew between them, and every hold cell
# on a scan input of run R12 and of B's first pass with gate buffers sat on
# such a link (1,252 and 1,020 cells). Each chain keeps its registers, ends
# and length, and its registers are reordered so that those on one leaf
# follow each other, leaves in the order in which the chain first reaches
# them and registers in their order along it. The order is read from the
# database, so that the stage repeats from the same input, and the chain
# list of the scan stitching is written again in the new order.

# Chain headers of the stitching's list: id, domain, ports and length
proc read_chain_headers {path} {
    set headers {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> id domain input output length]} {
            lappend headers [list $id $domain $input $output $length]
        }
    }
    close $handle
    if {![llength $headers]} {
        error "$path lists no chain"
    }
    return $headers
}

# The scan register that a net reaches at SI, directly or through buffers
# and inverters, or the net that reaches the named output port
proc next_in_chain {net output} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getName] eq $output} {
                return [list port $current]
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $inst]
            }
            if {[string match BUF* $master] || [string match INV* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return {}
}

# Registers of a chain in order, walked from its input port
proc walk_chain {input output length} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $input]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net on $input"
    }
    set flops {}
    set net   [$bterm getNet]
    while {1} {
        set next [next_in_chain $net $output]
        if {![llength $next]} {
            error "the chain from $input ends after [llength $flops] registers without reaching $output"
        }
        lassign $next kind item
        if {$kind eq "port"} {
            break
        }
        lappend flops $item
        if {[llength $flops] > $length} {
            error "the chain from $input runs past its $length registers"
        }
        set net [[$item findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "[$item getName] drives no net from QN"
        }
    }
    if {[llength $flops] != $length} {
        error "the chain from $input has [llength $flops] registers, not $length"
    }
    return $flops
}

# The net that a register's QN drives, made where scan alone would use it
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
        $iterm connect $net
    }
    return $net
}

# Buffers left without loads by the new links go, up their input nets
proc remove_unloaded_buffers {nets} {
    set removed 0
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || [llength [$net getBTerms]] || $driver eq ""} {
            continue
        }
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            lappend nets $input
            incr removed
        } elseif {[string match SDF* $master] && [string match *_scan_q [$net getName]]} {
            [$driver findITerm QN] disconnect
            odb::dbNet_destroy $net
        }
    }
    return $removed
}

proc restitch_by_leaf {path} {
    set block   [ord::get_db_block]
    set headers [read_chain_headers $path]
    set links_before 0
    set links_after  0
    set removed      0
    set ordered_chains {}
    foreach header $headers {
        lassign $header id domain input output length
        set flops [walk_chain $input $output $length]

        # Leaves in the order of their first register along the chain
        set leaves {}
        set members [dict create]
        set previous ""
        foreach inst $flops {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            if {$previous ne "" && $leaf ne $previous} {
                incr links_before
            }
            set previous $leaf
            if {![dict exists $members $leaf]} {
                lappend leaves $leaf
            }
            dict lappend members $leaf $inst
        }
        set order {}
        foreach leaf $leaves {
            set order [concat $order [dict get $members $leaf]]
        }
        incr links_after [expr {[llength $leaves] - 1}]

        # The chain's head net and the load that leads to its scan output
        set head [[[lindex $flops 0] findITerm SI] getNet]
        set tail_net [[[lindex $flops end] findITerm QN] getNet]
        set tail_load ""
        foreach iterm [$tail_net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
                if {[lindex [next_in_chain [[$inst findITerm Y] getNet] $output] 0] eq "port"} {
                    set tail_load $iterm
                }
            }
        }
        set tail_bterm ""
        foreach bterm [$tail_net getBTerms] {
            if {[$bterm getName] eq $output} {
                set tail_bterm $bterm
            }
        }
        if {$tail_load eq "" && $tail_bterm eq ""} {
            error "chain $id: the last register does not reach $output"
        }

        # Relink where a register's predecessor changed
        set before [dict create]
        set previous head
        foreach inst $flops {
            dict set before $inst $previous
            set previous $inst
        }
        set touched {}
        set links   {}
        set previous head
        foreach inst $order {
            if {[dict get $before $inst] ne $previous} {
                set iterm [$inst findITerm SI]
                lappend touched [$iterm getNet]
                $iterm disconnect
                lappend links [list $iterm $previous]
            }
            set previous $inst
        }
        foreach link $links {
            lassign $link iterm source
            if {$source eq "head"} {
                $iterm connect $head
            } else {
                $iterm connect [output_net $source]
            }
        }
        if {[lindex $order end] ne [lindex $flops end]} {
            set net [output_net [lindex $order end]]
            if {$tail_load ne ""} {
                $tail_load disconnect
                $tail_load connect $net
            } else {
                $tail_bterm disconnect
                $tail_bterm connect $net
            }
        }
        lappend touched $tail_net
        incr removed [remove_unloaded_buffers $touched]

        set order_names {}
        foreach inst $order {
            lappend order_names [$inst getName]
        }
        lappend ordered_chains [list $id $domain $input $output $length $order_names]
        if {[walk_chain $input $output $length] ne $order} {
            error "chain $id does not follow its new order after relinking"
        }
    }

    set handle [open $path w]
    puts $handle "# chain domain scan_in scan_out length, then one scan flop a line from scan_in; each flop inverts (SI to QN)"
    foreach chain $ordered_chains {
        lassign $chain id domain input output length names
        puts $handle "chain $id $domain $input $output $length"
        foreach name $names {
            puts $handle $name
        }
    }
    close $handle
    puts "Scan chains by clock leaf: $links_before links between leaves before, $links_after after, $removed buffers left unloaded removed"
}
