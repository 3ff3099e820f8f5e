# ============================================================================
# stage_power.tcl    Workload power of a stage database at TT
# ============================================================================

# Judges a flow change on a placed or tree database before a full pass: the
# database at TT with placement-estimated parasitics, and the workload's
# activity from a sign-off on the pins that still exist. Cells that the
# flow added since get activity propagated by the timer, so the figure is
# an estimate for comparing stages of one flow, not a sign-off figure.

source flow/load.tcl

foreach name {POWER_DB POWER_SIGNOFF} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set activity_file $::env(POWER_SIGNOFF)/activity/activity.tcl
foreach path [list $::env(POWER_DB) $activity_file] {
    if {![file exists $path]} {
        error "$path does not exist"
    }
}

# ----------------------------------------------------------------------------
# Database at TT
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

read_db $::env(POWER_DB)
foreach lib [concat $liberty_typical $liberty_macro] {
    read_liberty $lib
}
set_layer_parasitics
set_wire_rc -clock -layer $place(clock_wire_layer)
read_sdc $::env(SDC_FUNC)

# A database without a tree has ideal clocks
set tree 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        set tree 1
        break
    }
}
if {$tree} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------

# Data lines only, as in power_breakdown.tcl; names that the database no
# longer has (removed buffers) are counted, not set. A buffer, inverter or
# delay cell that the flow named may carry another cell's name from the
# sign-off's run (wire18630 took 1.06e9 toggles per second so in record
# T22's trials), so those get the activity that the timer carries over
# from their inputs.
proc flow_named_buffer {inst_name} {
    if {[string index $inst_name 0] eq "_"} {
        return 0
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        return 0
    }
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

set annotated 0
set missing   0
set skipped   0
set handle [open $activity_file]
while {[gets $handle line] >= 0} {
    if {![string match {set "::so::activity(*} $line]} {
        continue
    }
    if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        error "$activity_file: unparsed line $line"
    }
    set name [string map {\\ {}} $name]
    set dot  [string last . $name]
    if {$dot < 0} {
        set pin [sta::find_pin $name]
    } else {
        set pin [sta::find_pin "[string range $name 0 [expr {$dot - 1}]]/[string range $name [expr {$dot + 1}] end]"]
    }
    if {$pin eq "NULL" || $pin eq ""} {
        incr missing
        continue
    }
    if {$dot >= 0 && [flow_named_buffer [string range $name 0 [expr {$dot - 1}]]]} {
        incr skipped
        continue
    }
    sta::set_power_pin_activity $pin $density $duty
    incr annotated
}
close $handle
if {!$annotated} {
    error "no activity line matched a pin of $::env(POWER_DB)"
}
puts "Activity: $annotated pins annotated, $skipped on flow-named buffers left to the timer, $missing names not in this database"

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------

report_power

# Cells by their origin: macros, registers, gates, the tree, the flow's
# buffers by name, and synthesized logic. Taps and fill are left out.
proc power_group {name master} {
    switch -glob -- $master {
        fake*          { return macros }
        SDF* - DFF*    { return registers }
        ICG*           { return "clock gates" }
        TAPCELL* - FILL* - DECAP* { return "" }
    }
    switch -glob -- $name {
        clkbuf*        { return "clock tree" }
        place*         { return "placement buffers" }
        hold*          { return "hold cells" }
        input* - output* { return "port buffers" }
        _*             { return "synthesized logic" }
        default        { return "other repair cells" }
    }
}

set scene [sta::cmd_scene]
set groups [dict create]
foreach inst [get_cells *] {
    set group [power_group [get_full_name $inst] [get_property $inst ref_name]]
    if {$group eq ""} {
        continue
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage
    if {![dict exists $groups $group]} {
        dict set groups $group {0 0.0 0.0 0.0}
    }
    lassign [dict get $groups $group] count sum_internal sum_switching sum_leakage
    dict set groups $group [list [expr {$count + 1}] [expr {$sum_internal + $internal}] \
        [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}]]
}

puts [format "%-20s %7s %9s %9s %9s %9s" group cells internal switching leakage total]
set total 0.0
set cells 0
dict for {group sums} $groups {
    lassign $sums count internal switching leakage
    set sum [expr {1e3 * ($internal + $switching + $leakage)}]
    puts [format "%-20s %7d %9.3f %9.3f %9.3f %9.3f" $group $count \
        [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] $sum]
    set total [expr {$total + $sum}]
    if {$group ne "macros"} {
        incr cells $count
    }
}
puts [format "Instances %.3f mW, cells without taps, fill and macros %d" $total $cells]
