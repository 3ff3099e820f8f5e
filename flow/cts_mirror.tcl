# ============================================================================
# cts_mirror.tcl    Mirroring of the repaired tree's placement, fresh session
# ============================================================================

source flow/load.tcl

read_db $build_dir/cts_legal.odb
set block [ord::get_db_block]

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getOrient] [$inst getLocation]]
}

optimize_mirroring

# One line per mirrored instance, orientation first, since escaped names
# do not survive a Tcl list
set lines {}
foreach inst [$block getInsts] {
    lassign [dict get $before [$inst getName]] orient location
    if {[$inst getLocation] ne $location} {
        error "[$inst getName] moved while mirrored"
    }
    if {[$inst getOrient] ne $orient} {
        lappend lines "[$inst getOrient] [$inst getName]"
    }
}
set channel [open $build_dir/cts_mirrored.txt w]
puts -nonewline $channel [join [lmap line $lines {string cat $line \n}] ""]
close $channel
puts "Listed [llength $lines] mirrored instances in $build_dir/cts_mirrored.txt"
