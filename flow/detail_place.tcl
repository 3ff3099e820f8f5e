# ============================================================================
# detail_place.tcl    Electrical and setup repair, then detailed placement
# ============================================================================

source flow/load.tcl
open_stage stitched.odb
set_routing_limits

# The platform estimates clock wires at 51 ohm/um, and M5, where the tree
# will run, has 19
set_wire_rc -clock -layer $place(clock_wire_layer)

estimate_parasitics -placement
report_worst_slack -max
report_tns

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------------------

# Case analysis makes the timer skip the scan enable, which reaches every
# flop: it is lifted while the nets are repaired, so the enable gets its tree
unset_case_analysis [get_ports $scan(enable_port)]

# Every port that switches gets a buffer of its own, which sign-off requires
# and which keeps the port's load to one cell
set port_buffer BUFx4_ASAP7_75t_R
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
set_case_analysis 0 [get_ports $scan(enable_port)]

# ----------------------------------------------------------------------------
# Placement buffers of small nets
# ----------------------------------------------------------------------------

# The last timing-driven reweight of global placement rebuffers every net
# for the positions and slack of that moment, and only its buffers remain.
# On nets of few loads most of them are not needed on the final placement,
# so those trees are removed and the nets repaired again.
proc remove_small_buffer_trees {max_loads} {
    set block [ord::get_db_block]
    set names {}
    set trees 0
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match place* [[$driver getInst] getName]]} {
            continue
        }
        set buffers {}
        set loads   0
        set pending [list $net]
        while {[llength $pending]} {
            set current [lindex $pending end]
            set pending [lrange $pending 0 end-1]
            incr loads [llength [$current getBTerms]]
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[string match place* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
                    lappend buffers [$inst getName]
                    lappend pending [[$inst findITerm Y] getNet]
                } else {
                    incr loads
                }
            }
        }
        if {[llength $buffers] && $loads <= $max_loads} {
            incr trees
            lappend names {*}$buffers
        }
    }
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    puts "Placement buffers: $trees trees of at most $max_loads loads, [llength $names] buffers removed"
}

# Small buffers are enough for these nets. Given the whole library, the
# repair drives their long wires from buffers up to BUFx16f.
if {[info exists place(unbuffer_max_loads)]} {
    remove_small_buffer_trees $place(unbuffer_max_loads)
    estimate_parasitics -placement
    report_worst_slack -max
    report_tns

    set_dont_use [get_lib_cells $place(rebuffer_dont_use)]
    repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
    unset_dont_use [get_lib_cells $place(rebuffer_dont_use)]
}

# ----------------------------------------------------------------------------
# Buffer chains
# ----------------------------------------------------------------------------

# repair_timing can string dozens of single-load rebuffer cells within a few
# microns on a path it then fails (run B02: 36 BUFx2 on a scan path, 800 ps).
# Such chains of at least min_length cells are taken out again, which
# reconnects their loads to the chain's driver.
proc remove_buffer_chains {min_length} {
    set block [ord::get_db_block]
    set names {}
    set chains 0
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set input  [[$inst findITerm A] getNet]
        set driver [$input getFirstOutput]
        if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]
                && [llength [$input getITerms]] == 2} {
            continue
        }
        set chain   [list [$inst getName]]
        set current $inst
        while {1} {
            set output [[$current findITerm Y] getNet]
            set loads  {}
            foreach iterm [$output getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend loads [$iterm getInst]
                }
            }
            if {[llength $loads] != 1 || [llength [$output getBTerms]]} {
                break
            }
            set next [lindex $loads 0]
            if {![string match rebuffer* [$next getName]] || ![string match BUF* [[$next getMaster] getName]]} {
                break
            }
            lappend chain [$next getName]
            set current $next
        }
        if {[llength $chain] >= $min_length} {
            incr chains
            lappend names {*}$chain
        }
    }
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    puts "Buffer chains: $chains of at least $min_length cells, [llength $names] buffers removed"
    return [llength $names]
}

# ----------------------------------------------------------------------------
# Setup at SS
# ----------------------------------------------------------------------------

repair_timing -setup \
    -setup_margin    $place(setup_margin) \
    -repair_tns      $place(repair_tns) \
    -max_utilization $place(max_utilization) \
    -verbose

report_worst_slack -max
report_tns

if {[info exists place(buffer_chain_limit)]} {
    remove_buffer_chains $place(buffer_chain_limit)
    estimate_parasitics -placement
    report_worst_slack -max
    report_tns
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

# repair_timing swaps Vt freely, so the leakage budget is held here
set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "SLVT %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
if {$slvt > $place(slvt_max_share) * $cells} {
    error "SLVT share above [expr {100 * $place(slvt_max_share)}]%"
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

save_stage placed.odb
