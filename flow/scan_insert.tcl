# ============================================================================
# scan_insert.tcl    Muxed-D scan flops in place of functional ones
# ============================================================================

source flow/load.tcl
open_stage pdn.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# scan_replace stops on this kit, so each functional flop is swapped here:
# the scan twin takes the flop's name and its D, CLK and QN nets, SE goes to
# the scan enable, and SI stays open until the chains are stitched
set enable_net [[$block findBTerm $scan(enable_port)] getNet]
if {$enable_net eq "NULL"} {
    error "port $scan(enable_port) drives no net"
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF[A-Z]+x[0-9]+)_ASAP7_75t_(L|R|SL)$} $master_name -> function vt]} {
        continue
    }
    if {![dict exists $scan(twins) $function]} {
        lappend kept $master_name
        continue
    }
    set twin [$db findMaster [dict get $scan(twins) $function]_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "no scan twin for $master_name"
    }

    set name        [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
}
if {[llength $kept]} {
    error "flops without a scan twin: [lsort -unique $kept]"
}
puts "Swapped $swapped flops for their scan twins"

global_connect

save_stage scan.odb
