# ============================================================================
# scan_enable_timing.tcl    Timed paths from scan_en in shift mode
# ============================================================================

source flow/load_backend.tcl

# The FF libraries lack some arcs of the SS ones, and every library is read
# at both corners, which each stage of the flow reports too
suppress_message STA 1111
suppress_message STA 1140

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set db_file   [setting SCAN_ENABLE_DB   $build_dir/placed.odb]
set sdc_file  [setting SCAN_ENABLE_SDC  sdc/velella_tex_shift.sdc]
set spef_file [setting SCAN_ENABLE_SPEF ""]
set tree      [setting SCAN_ENABLE_TREE [expr {$spef_file ne ""}]]
set out_dir   [setting SCAN_ENABLE_OUT  build/scan_enable]

foreach file [concat $db_file $sdc_file $spef_file] {
    if {![file readable $file]} {
        puts "FAIL scan-enable: $file is missing"
        exit 1
    }
}
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Database, libraries, parasitics and constraints
# ----------------------------------------------------------------------------

read_db $db_file
read_corner_libraries
set_layer_parasitics
set_wire_rc -clock -layer $place(clock_wire_layer)

# A routed database brings its SPEF, the others get placement estimates.
# With a built tree the clocks are propagated, and the port delays refer to
# the registers' mean arrival.
if {$spef_file ne ""} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef_file
    }
} else {
    estimate_parasitics -placement
}
if {$tree} {
    set clock_tree_built 1
}
read_constraints $sdc_file
if {$tree} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Scan enable pins
# ----------------------------------------------------------------------------

set scan_patterns {}
foreach master [lsort -unique [dict values $scan(twins)]] {
    lappend scan_patterns "ref_name =~ ${master}_ASAP7_*"
}
set scan_cells [get_cells -quiet -hierarchical -filter [join $scan_patterns " || "]]
set gate_cells [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
set scan_pins  [get_pins -quiet -of_objects $scan_cells -filter "lib_pin_name == SE"]
set gate_pins  [get_pins -quiet -of_objects $gate_cells -filter "lib_pin_name == SE"]
set targets    [concat $scan_pins $gate_pins]

puts "Scan enable timing of $db_file with $sdc_file, [expr {$tree ? "propagated" : "ideal"}] clocks"
puts [format "pins           scan flip-flop SE %d of %d cells, clock-gate SE %d of %d cells" \
    [llength $scan_pins] [llength $scan_cells] [llength $gate_pins] [llength $gate_cells]]

set failures {}
if {![llength $scan_pins] || ![llength $gate_pins]} {
    lappend failures "no scan flip-flop or clock-gate SE pins found"
}
if {[llength $scan_pins] != [llength $scan_cells] || [llength $gate_pins] != [llength $gate_cells]} {
    lappend failures "a scan flip-flop or clock gate has no SE pin"
}

# ----------------------------------------------------------------------------
# Paths from the port
# ----------------------------------------------------------------------------

# A register behind a clock gate that passes no edge has no check at its
# SE pin, so it counts as untimed here as well
set port [get_ports $scan(enable_port)]
set checks {setup slow max hold slow min setup fast max hold fast min}
foreach {check corner kind} $checks {
    set slacks  [dict create]
    set worst   ""
    set extreme ""
    set ends [find_timing_paths -from $port -path_delay $kind -scenes $corner \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
        set pin    [get_full_name [get_property $end endpoint]]
        set slack  [get_property $end slack]
        if {![string is double -strict $slack] || abs($slack) > 1e9} {
            continue
        }
        set points [get_property $end points]
        set delay  [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
            dict set slacks $pin $slack
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $pin]
        }
        if {$extreme eq "" || ($kind eq "max" ? $delay > [lindex $extreme 0] : $delay < [lindex $extreme 0])} {
            set extreme [list $delay $pin]
        }
    }

    set untimed  {}
    set negative 0
    foreach pin $targets {
        set name [get_full_name $pin]
        if {![dict exists $slacks $name]} {
            lappend untimed $name
        } elseif {[dict get $slacks $name] < 0} {
            incr negative
        }
    }
    set timed [expr {[llength $targets] - [llength $untimed]}]
    if {$worst eq ""} {
        puts [format "%-5s %-5s    timed %d of %d SE pins, no path from %s" $check $corner $timed [llength $targets] \
            $scan(enable_port)]
    } else {
        puts [format "%-5s %-5s    timed %d of %d SE pins, %d negative, worst slack %.1f ps at %s" $check $corner \
            $timed [llength $targets] $negative {*}$worst]
        puts [format "%-11s    %s arrival %.1f ps after the port at %s" "" \
            [expr {$kind eq "max" ? "latest" : "earliest"}] {*}$extreme]
    }
    if {[llength $untimed]} {
        lappend failures "untimed $check $corner: [llength $untimed] of [llength $targets] SE pins, first [lindex $untimed 0]"
    }

    report_checks -from $port -path_delay $kind -scenes $corner -format full_clock_expanded \
        -fields {capacitance slew fanout} -digits 1 > $out_dir/${check}_$corner.txt
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "FAIL scan-enable: [llength $failures] failures"
    exit 1
}
puts "PASS scan-enable: all [llength $targets] SE pins timed from $scan(enable_port), setup and hold at slow and fast"
