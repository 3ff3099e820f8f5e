# ============================================================================
# scan_stitch.tcl    Scan chains by clock domain and placement
# ============================================================================

source flow/load.tcl
open_stage global_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

# The clock pin is traced back through clock gates, buffers and inverters to
# the clock port that feeds it
proc clock_port_of {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source $iterm
                break
            }
        }
        if {$source eq ""} {
            return ""
        }
        set inst   [$source getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
}

set flops_by_domain {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_port_of [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan(domains) $domain]} {
        error "[$inst getName] is clocked from '$domain', which has no scan chain"
    }
    lassign [$inst getLocation] x y
    dict lappend flops_by_domain $domain [list $inst $x $y [[[$inst findITerm CLK] getNet] getName]]
}

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------

# A domain's flops are cut into vertical slabs of equal count, one for each
# of its chains, and each slab is walked in rows of alternating direction.
# Flops behind one clock gate follow each other, since a gated and a free
# branch of the tree differ by the gate's subtree, and chain links between
# them made most of the hold misses of the first trial.
proc serpentine_key {x y} {
    set band [expr {$y / $::row_pitch}]
    return [list $band [expr {$band % 2 ? -$x : $x}]]
}

set row_pitch [expr {round(5.0 * $dbu)}]
set chains {}
dict for {domain chain_ids} $scan(domains) {
    if {![dict exists $flops_by_domain $domain]} {
        error "no scan flops on $domain"
    }
    set flops [lsort -integer -index 1 [dict get $flops_by_domain $domain]]
    set count [llength $chain_ids]
    set total [llength $flops]
    for {set slab 0} {$slab < $count} {incr slab} {
        set first [expr {$slab * $total / $count}]
        set last  [expr {($slab + 1) * $total / $count - 1}]
        set groups {}
        foreach flop [lrange $flops $first $last] {
            lassign $flop inst x y clock
            dict lappend groups $clock [list $inst $x $y]
        }

        # Groups in the order of their first flop along the walk
        set walk {}
        dict for {clock members} $groups {
            set keyed {}
            foreach member $members {
                lassign $member inst x y
                lassign [serpentine_key $x $y] band key
                lappend keyed [list $inst $band $key]
            }
            set keyed [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
            lassign [lindex $keyed 0] inst band key
            lappend walk [list $keyed $band $key]
        }
        set ordered {}
        foreach group [lsort -integer -index 1 [lsort -integer -index 2 $walk]] {
            foreach member [lindex $group 0] {
                lappend ordered [lindex $member 0]
            }
        }
        dict set chains [lindex $chain_ids $slab] [list $domain $ordered]
    }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set report [open $build_dir/scan_chains.txt w]
puts $report "# chain domain scan_in scan_out length, then one scan flop a line from scan_in; each flop inverts (SI to QN)"
foreach chain [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $chain] domain ordered
    set input_port  $scan(input_port)\[$chain\]
    set output_port $scan(output_port)\[$chain\]

    set previous [port_net $input_port]
    foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan_q]
            [$inst findITerm QN] connect $previous
        }
    }

    # The RTL ties the scan output low until now: the tie goes with its net
    set output_bterm [$block findBTerm $output_port]
    set tied [$output_bterm getNet]
    $output_bterm disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    $output_bterm connect $previous

    puts $report "chain $chain $domain $input_port $output_port [llength $ordered]"
    foreach inst $ordered {
        puts $report [$inst getName]
    }
    puts "Chain $chain on $domain: [llength $ordered] flops"
}
close $report

# ----------------------------------------------------------------------------
# Constraint checks
# ----------------------------------------------------------------------------

estimate_parasitics -placement
tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
puts $setup_log
if {[regexp {[1-9][0-9]* (unconstrained endpoint|register|pins?) } $setup_log] || [string match *Warning* $setup_log]} {
    error "check_setup found unconstrained or unclocked logic"
}

save_stage stitched.odb
