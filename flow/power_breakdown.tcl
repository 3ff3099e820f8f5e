# ============================================================================
# power_breakdown.tcl    Instance power at TT, connectivity and stage lists
# ============================================================================

source flow/settings.tcl
set_thread_count $threads
suppress_message STA 1212

foreach name {POWER_SIGNOFF POWER_OUT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set signoff_dir $::env(POWER_SIGNOFF)
set out_dir     $::env(POWER_OUT)
file mkdir $out_dir

set spef_file     $signoff_dir/parasitics/TT.spef
set activity_file $signoff_dir/activity/activity.tcl
foreach path [list $build_dir/final.odb $spef_file $activity_file] {
    if {![file exists $path]} {
        error "$path does not exist"
    }
}

# ----------------------------------------------------------------------------
# Final database at TT
# ----------------------------------------------------------------------------

set liberty_typical {}
foreach vt $vt_tags {
    set name [dict get $vt_names $vt]
    lappend liberty_typical \
        $kit_dir/lib/asap7sc7p5t_AO_${name}_TT_nldm_211120.lib \
        $kit_dir/lib/asap7sc7p5t_INVBUF_${name}_TT_nldm_220122.lib \
        $kit_dir/lib/asap7sc7p5t_OA_${name}_TT_nldm_211120.lib \
        $kit_dir/lib/asap7sc7p5t_SIMPLE_${name}_TT_nldm_211120.lib \
        $kit_dir/lib/asap7sc7p5t_SEQ_${name}_TT_nldm_220123.lib
}

read_db $build_dir/final.odb
foreach lib [concat $liberty_typical $liberty_macro] {
    read_liberty $lib
}

# The SDC takes its port references from the clock arrivals, so the
# parasitics come first
read_spef $spef_file
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------

# Each data line of the activity file names a pin as instance.pin, with
# transitions per second and duty, the units of sta::set_power_pin_activity.
# The file is parsed rather than sourced, so that the lines after the data
# do not run.
set annotated 0
set unmatched {}
set activity_handle [open $activity_file]
while {[gets $activity_handle line] >= 0} {
    if {![string match {set "::so::activity(*} $line]} {
        continue
    }
    if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        error "$activity_file: unparsed line $line"
    }
    set name [string map {\\ {}} $name]
    set activity($name) [list $density $duty]
    set dot [string last . $name]
    if {$dot < 0} {
        set pin [sta::find_pin $name]
    } else {
        set pin [sta::find_pin "[string range $name 0 [expr {$dot - 1}]]/[string range $name [expr {$dot + 1}] end]"]
    }
    if {$pin eq "NULL" || $pin eq ""} {
        lappend unmatched $name
        continue
    }
    sta::set_power_pin_activity $pin $density $duty
    incr annotated
}
close $activity_handle
if {[llength $unmatched]} {
    error "[llength $unmatched] activity names match no pin, first [lindex [lsort $unmatched] 0]"
}
puts "Activity: $annotated pins annotated"

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------

proc write_instance_power {path} {
    set scene [sta::cmd_scene]
    set file [open $path w]
    puts $file "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
    foreach inst [get_cells *] {
        lassign [sta::instance_power $inst $scene] internal switching leakage
        puts $file "[get_full_name $inst]\t[get_property $inst ref_name]\t$internal\t$switching\t$leakage"
    }
    close $file
}

report_power
write_instance_power $out_dir/power_annotated.tsv

# Registers and macros with every pin but the clock held still, their duty
# kept, leave the power that each clock edge costs
set quiet 0
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![string match SDFH* $master] && ![string match fake* $master]} {
        continue
    }
    foreach pin [get_pins -of_objects $inst] {
        set port [get_property $pin lib_pin_name]
        if {$port in {CLK clk rclk wclk}} {
            continue
        }
        set key "[get_full_name $inst].$port"
        if {![info exists activity($key)]} {
            error "$key has no workload activity"
        }
        sta::set_power_pin_activity $pin 0.0 [lindex $activity($key) 1]
        incr quiet
    }
}
puts "Quiet: $quiet register and macro pins held"
report_power
write_instance_power $out_dir/power_quiet.tsv

# ----------------------------------------------------------------------------
# Connectivity of the final database
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set file [open $out_dir/pins.tsv w]
puts $file "instance\tpin\tdirection\tnet"
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        puts $file "\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        puts $file "[$inst getName]\t[[$iterm getMTerm] getName]\t[[$iterm getMTerm] getIoType]\t[$net getName]"
    }
}
close $file

# ----------------------------------------------------------------------------
# Instances of each stage database
# ----------------------------------------------------------------------------

foreach stage {floorplan taps pdn scan global_place stitched placed clock_tree cts global_route routed swapped repaired final} {
    if {![file exists $build_dir/$stage.odb]} {
        error "$build_dir/$stage.odb does not exist"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $build_dir/$stage.odb
    set file [open $out_dir/stage_$stage.tsv w]
    foreach inst [[[$db getChip] getBlock] getInsts] {
        puts $file "[$inst getName]\t[[$inst getMaster] getName]"
    }
    close $file
    odb::dbDatabase_destroy $db
    puts "Stage $stage listed"
}
