# ============================================================================
# views.tcl    Hand-off views from the final database
# ============================================================================

set ::clock_tree_built 1

source flow/load_backend.tcl
source flow/undated_spef.tcl

set view      $::env(VIEW)
set views_dir $build_dir/views
if {$view ni {abstract extract model sdc check compare}} {
    error "unknown view $view"
}
set libraries [dict create slow $liberty_slow fast $liberty_fast]

# Each view is written under a temporary name and renamed once complete, so
# that a session that stops leaves no file that make would take as current
proc finish_view {file_name} {
    file rename -force $file_name.part $file_name
    puts "Wrote $file_name"
}

proc read_text {file_name} {
    set channel [open $file_name]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {file_name text} {
    set channel [open $file_name w]
    puts -nonewline $channel $text
    close $channel
}

# One corner's libraries, parasitics and the model constraints
proc open_corner {corner} {
    read_db $::build_dir/final.odb
    foreach lib [concat [dict get $::libraries $corner] $::liberty_macro] {
        read_liberty $lib
    }
    puts "Read the $corner libraries from $::kit_dir/lib"
    read_spef $::views_dir/${::design_name}_func_$corner.spef
    read_constraints $::build_dir/func_model.sdc
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

if {$view eq "abstract"} {
    read_db $build_dir/final.odb
    set lef_file $views_dir/$design_name.lef
    write_abstract_lef -bloat_occupied_layers $lef_file.part

    # Every occupied layer comes out covered whole, M7 too. The chip routes
    # over the block on the reserved M7 tracks, so the obstruction is cut
    # back on each of them to the edges of the wires on the next tracks.
    set block    [ord::get_db_block]
    set dbu      [$block getDbUnitsPerMicron]
    set die      [$block getDieArea]
    set layer    [[ord::get_db_tech] findLayer $routing(reserved_layer)]
    set keep_out [expr {[$layer getPitch] - [$layer getWidth] / 2}]

    set reserved_x {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $routing(reserved_layer) &&
            [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
            lappend reserved_x [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    if {![llength $reserved_x]} {
        error "no reserved $routing(reserved_layer) tracks in the database"
    }

    set rects  {}
    set left   [$die xMin]
    set bottom [format %.3f [expr {double([$die yMin]) / $dbu}]]
    set top    [format %.3f [expr {double([$die yMax]) / $dbu}]]
    foreach x [lsort -integer $reserved_x] {
        if {$x - $keep_out > $left} {
            append rects [format "     RECT  %.3f %s %.3f %s ;\n" \
                [expr {double($left) / $dbu}] $bottom [expr {double($x - $keep_out) / $dbu}] $top]
        }
        set left [expr {$x + $keep_out}]
    }
    if {$left < [$die xMax]} {
        append rects [format "     RECT  %.3f %s %.3f %s ;\n" \
            [expr {double($left) / $dbu}] $bottom [expr {double([$die xMax]) / $dbu}] $top]
    }

    set lef [read_text $lef_file.part]
    set layer_obstruction "\n    LAYER $routing(reserved_layer) ;\n(?:     RECT \[^\n\]*\n)+"
    if {[regsub $layer_obstruction $lef "\n    LAYER $routing(reserved_layer) ;\n$rects" lef] != 1} {
        error "$lef_file: no single $routing(reserved_layer) obstruction to cut"
    }
    write_text $lef_file.part $lef
    puts "Opened [llength $reserved_x] reserved $routing(reserved_layer) tracks in the obstruction"

    finish_view $lef_file
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extraction rewrites the wires of the database that it reads, which is
# therefore never saved here. The rules are the kit's own for the frozen
# design and the updated copy for the ECO.
if {$view eq "extract"} {
    read_db $build_dir/final.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RC_RULES)
    set spef_file $views_dir/${design_name}_func_slow.spef
    write_spef_undated $spef_file.part
    finish_view $spef_file
    puts "Extracted with $::env(RC_RULES)"
}

# ----------------------------------------------------------------------------
# Timing model, one corner per session
# ----------------------------------------------------------------------------

# Each corner has a session of its own, because with both loaded the fast
# model takes the slow corner's clock-to-output. The constraints are a copy
# without set_driving_cell and set_load: the model would count an input
# driver into every arc and the outputs' 5 fF into every clock-to-output,
# and the chip brings its own drivers and loads.
if {$view eq "model"} {
    set corner $::env(CORNER)
    open_corner $corner

    set lib_file $views_dir/${design_name}_$corner.lib
    write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $lib_file.part
    finish_view $lib_file
}

# ----------------------------------------------------------------------------
# Mode constraints after the tree
# ----------------------------------------------------------------------------

# Port delays refer to the register nearest the mean clock arrival, chosen
# over both corners, so both are loaded with their parasitics first
if {$view eq "sdc"} {
    set mode $::env(MODE)
    read_db $build_dir/final.odb
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [concat [dict get $libraries $corner] $liberty_macro] {
            read_liberty -corner $corner $lib
        }
        read_spef -corner $corner $views_dir/${design_name}_func_$corner.spef
    }
    set constraints [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
    read_constraints [dict get $constraints $mode]
    set_propagated_clock [all_clocks]

    set sdc_file $views_dir/${design_name}_$mode.sdc
    write_sdc -no_timestamp $sdc_file.part

    # Both corners hold a copy of each macro library, so every macro derate
    # is written twice. The macro derates came out in an order that changed
    # with the thread count, so they are sorted, after the global ones.
    set kept {}
    set derates {}
    set seen [dict create]
    foreach line [split [string trimright [read_text $sdc_file.part] \n] \n] {
        if {[string match #* $line] || ![dict exists $seen $line]} {
            dict set seen $line 1
            if {[string match set_timing_derate* $line]} {
                if {![llength $derates]} {
                    lappend kept {}
                    set derate_index [expr {[llength $kept] - 1}]
                }
                lappend derates $line
            } else {
                lappend kept $line
            }
        }
    }
    if {[llength $derates]} {
        set global   [lsearch -all -inline -not $derates {*\[*}]
        set specific [lsort [lsearch -all -inline $derates {*\[*}]]
        set kept [lreplace $kept $derate_index $derate_index {*}$global {*}$specific]
    }
    write_text $sdc_file.part "[join $kept \n]\n"
    finish_view $sdc_file
}

# ----------------------------------------------------------------------------
# Check of the views
# ----------------------------------------------------------------------------

set failures 0
proc verdict {passed item detail} {
    puts [format "%-4s %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    if {!$passed} {
        incr ::failures
    }
}

if {$view eq "check"} {
    read_db $build_dir/final.odb
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set die   [$block getDieArea]
    set lef_file [expr {[info exists ::env(LEF)] ? $::env(LEF) : "$views_dir/$design_name.lef"}]
    read_lef $lef_file
    set master [[ord::get_db] findMaster $design_name]
    if {$master eq "NULL"} {
        error "$lef_file has no macro $design_name"
    }

    # Outline and signal pins against the database
    verdict [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] "abstract size" \
        "[expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um"
    set signal_pins 0
    set mismatched  {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr signal_pins
        set terminal [$master findMTerm [$bterm getName]]
        set box [lindex [$bterm getBPins] 0]
        set box [lindex [$box getBoxes] 0]
        if {$terminal eq "NULL" || [$terminal getIoType] ne [$bterm getIoType]} {
            lappend mismatched [$bterm getName]
            continue
        }
        set shape [lindex [[lindex [$terminal getMPins] 0] getGeometry] 0]
        if {[[$shape getTechLayer] getName] ne [[$box getTechLayer] getName] ||
            [$shape xMin] != [$box xMin] - [$die xMin] || [$shape yMin] != [$box yMin] - [$die yMin] ||
            [$shape xMax] != [$box xMax] - [$die xMin] || [$shape yMax] != [$box yMax] - [$die yMin]} {
            lappend mismatched [$bterm getName]
        }
    }
    set lef_signal_pins 0
    foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] ni {POWER GROUND}} {
            incr lef_signal_pins
        }
    }
    verdict [expr {![llength $mismatched] && $lef_signal_pins == $signal_pins}] "abstract signal pins" \
        "$lef_signal_pins in the abstract, $signal_pins ports, [llength $mismatched] differ [lrange $mismatched 0 3]"

    # Supply pins are the M9 straps over the full height
    foreach {net type} {VDD POWER VSS GROUND} {
        set terminal [$master findMTerm $net]
        if {$terminal eq "NULL" || [$terminal getSigType] ne $type} {
            verdict 0 "abstract pin $net" "no $type pin"
            continue
        }
        set straps 0
        set layers {}
        foreach pin [$terminal getMPins] {
            foreach box [$pin getGeometry] {
                set layer [[$box getTechLayer] getName]
                dict incr layers $layer
                if {$layer eq "M9" && [$box yMin] <= 0 && [$box yMax] >= [$master getHeight]} {
                    incr straps
                }
            }
        }
        verdict [expr {$straps > 0}] "abstract pin $net" "$straps M9 straps, shapes by layer $layers"
    }

    # Obstructions cover every routing layer whole, except that M7 is open
    # around each reserved track (every third from the first) and nowhere
    # else: a window covers the track and its spacing, and stops at the
    # wires of the next tracks
    set windows {}
    set covered {}
    foreach box [$master getObstructions] {
        set name [[$box getTechLayer] getName]
        if {$name eq $routing(reserved_layer)} {
            lappend windows [list [$box xMin] [$box xMax]]
        } elseif {[$box xMin] <= 0 && [$box yMin] <= 0 &&
                  [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
            lappend covered $name
        }
    }
    set uncovered {}
    set top_level [[$tech findLayer [lindex $routing(supply_layers) end]] getRoutingLevel]
    for {set level 1} {$level <= $top_level} {incr level} {
        set name [[$tech findRoutingLayer $level] getName]
        if {$name ne $routing(reserved_layer) && $name ni $covered} {
            lappend uncovered $name
        }
    }
    verdict [expr {![llength $uncovered]}] "abstract obstructions" "layers not covered whole: [join $uncovered { }]"

    set openings {}
    set left 0
    foreach span [lsort -integer -index 0 $windows] {
        if {[lindex $span 0] > $left} {
            lappend openings [list $left [lindex $span 0]]
        }
        set left [expr {max($left, [lindex $span 1])}]
    }
    if {$left < [$master getWidth]} {
        lappend openings [list $left [$master getWidth]]
    }
    set layer   [$tech findLayer $routing(reserved_layer)]
    set pitch   [$layer getPitch]
    set half    [expr {[$layer getWidth] / 2}]
    set spacing [$layer getSpacing]
    set tracks  {}
    set index   0
    foreach x [[$block findTrackGrid $layer] getGridX] {
        if {$index % $routing(reserved_every) == 0} {
            lappend tracks [expr {$x - [$die xMin]}]
        }
        incr index
    }
    set misplaced 0
    foreach x $tracks opening $openings {
        if {$x eq "" || $opening eq ""} {
            incr misplaced
            continue
        }
        lassign $opening low high
        if {$low > max(0, $x - $half - $spacing) || $high < min([$master getWidth], $x + $half + $spacing) ||
            $low < $x - $pitch + $half || $high > $x + $pitch - $half} {
            incr misplaced
        }
    }
    verdict [expr {!$misplaced}] "abstract reserved M7 tracks" \
        "[llength $openings] openings for [llength $tracks] reserved tracks, $misplaced misplaced or missing"

    # Netlist against the database, without physical-only cells
    set netlist_cells [dict create]
    set netlist_instances 0
    set netlist_file [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$views_dir/$design_name.v"}]
    foreach line [split [read_text $netlist_file] \n] {
        if {[regexp {^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s+\(} $line -> cell]} {
            if {$cell ni {module input output inout wire assign}} {
                dict incr netlist_cells $cell
                incr netlist_instances
            }
        }
    }
    set physical [dict create]
    set logical  0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* $master_name]} {
            dict set physical $master_name 1
        } else {
            incr logical
        }
    }
    set physical_in_netlist {}
    foreach cell [dict keys $netlist_cells] {
        if {[dict exists $physical $cell]} {
            lappend physical_in_netlist $cell
        }
    }
    verdict [expr {$netlist_instances == $logical && ![llength $physical_in_netlist]}] "netlist instances" \
        "$netlist_instances in the netlist, $logical logical in the database, physical-only [lrange $physical_in_netlist 0 3]"

    # Parasitics of every routed signal net
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            incr routed
        }
    }
    foreach corner {slow fast} {
        set spef_file $views_dir/${design_name}_func_$corner.spef
        set channel [open $spef_file]
        set nets 0
        while {[gets $channel line] >= 0} {
            if {[string match {\*D_NET *} $line]} {
                incr nets
            }
        }
        close $channel
        verdict [expr {$nets == $routed}] "parasitics $corner" "$nets nets, $routed routed signal nets"
    }

    # Each mode's clocks, its scan enable and a delay of each kind on every
    # other port. The frozen design holds scan_en at 1 in mode shift; the
    # ECO and B time it there (VIEW_SHIFT_ENABLE timed).
    set mode_clocks [dict create func {clk ctrl_clk} shift {scan_clk scan_ctrl_clk}]
    set shift_enable [expr {[info exists ::env(VIEW_SHIFT_ENABLE)] ? $::env(VIEW_SHIFT_ENABLE) : 1}]
    set mode_enable [dict create func 0 shift $shift_enable]
    foreach mode {func shift} {
        set text [read_text $views_dir/${design_name}_$mode.sdc]
        set found {}
        foreach {line name} [regexp -all -inline -line {^create_clock -name (\S+)} $text] {
            lappend found $name
        }
        set delays [dict create]
        foreach {line side port} [regexp -all -inline -line \
                {^set_(?:input|output)_delay .* (-min|-max) .*\[get_ports \{(.+)\}\]$} $text] {
            dict set delays $port$side 1
        }
        set undelayed {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND} || $name in {clk ctrl_clk scan_en}} {
                continue
            }
            if {![dict exists $delays $name-min] || ![dict exists $delays $name-max]} {
                lappend undelayed $name
            }
        }
        set held [dict get $mode_enable $mode]
        set case_held [regexp -line {^set_case_analysis \S+ \[get_ports \{scan_en\}\]$} $text]
        if {$held eq "timed"} {
            set enable [expr {!$case_held && [dict exists $delays scan_en-min] && [dict exists $delays scan_en-max]}]
        } else {
            set enable [regexp -line "^set_case_analysis $held \\\[get_ports \\{scan_en\\}\\\]\$" $text]
        }
        verdict [expr {[lsort $found] eq [lsort [dict get $mode_clocks $mode]] && $enable && ![llength $undelayed]}] \
            "constraints $mode" "clocks $found, scan_en at $held: $enable, ports without both delays: [llength $undelayed] [lrange $undelayed 0 3]"
    }

    # Timing models: the cell and its clocks
    foreach corner {slow fast} {
        read_liberty $views_dir/${design_name}_$corner.lib
        set cell ${design_name}_$corner/$design_name
        set clocks {}
        foreach clock {clk ctrl_clk} {
            if {[llength [get_lib_pins -quiet $cell/$clock]]} {
                lappend clocks $clock
            }
        }
        verdict [expr {[llength $clocks] == 2}] "timing model $corner" "cell $design_name with clock pins $clocks"
    }

    if {$failures} {
        error "$failures view checks failed"
    }
}

# ----------------------------------------------------------------------------
# Timing model against flat timing
# ----------------------------------------------------------------------------

# Arcs of a model by pin: timing type, related pin, table name, load index
# and values
proc model_arcs {lib_file} {
    set arcs [dict create]
    set pin  ""
    foreach line [split [read_text $lib_file] \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set related ""
            set index   {}
        } elseif {[regexp {timing\(\)} $line]} {
            set related ""
            set index   {}
        } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
        } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
        } elseif {[regexp {^\s*(\w+)\(\w+\) \{} $line -> table]} {
            set index {}
        } elseif {[regexp {index_1\("([^"]+)"\)} $line -> values]} {
            set index [split [string map {{ } {}} $values] ,]
        } elseif {[regexp {values\("([^"]+)"\)} $line -> values]} {
            dict lappend arcs $pin [list $type $related $table $index [split [string map {{ } {}} $values] ,]]
        }
    }
    return $arcs
}

# Worst value of the arcs of one type at one load, by related pin
proc model_value {arcs pin type tables load} {
    set worst [dict create]
    if {![dict exists $arcs $pin]} {
        return $worst
    }
    foreach arc [dict get $arcs $pin] {
        lassign $arc arc_type related table index values
        if {$arc_type ne $type || $table ni $tables} {
            continue
        }
        if {[llength $values] == 1} {
            set value [lindex $values 0]
        } else {
            set step 1
            while {$step < [llength $index] - 1 && [lindex $index $step] < $load} {
                incr step
            }
            set x0 [lindex $index [expr {$step - 1}]]
            set x1 [lindex $index $step]
            set y0 [lindex $values [expr {$step - 1}]]
            set y1 [lindex $values $step]
            set value [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
        }
        if {![dict exists $worst $related] || $value > [dict get $worst $related]} {
            dict set worst $related $value
        }
    }
    return $worst
}

# The flat reference leaves out what the model leaves out: input drivers,
# loads (the outputs get the load at which the model is read) and derates,
# which write_timing_model does not apply
if {$view eq "compare"} {
    set corner     $::env(CORNER)
    set model_file [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : "$views_dir/${design_name}_$corner.lib"}]
    set load       5.0
    set tolerance  [dict create setup 1.0 hold 1.0 output 12.0]

    read_db $build_dir/final.odb
    foreach lib [concat [dict get $libraries $corner] $liberty_macro] {
        read_liberty $lib
    }
    # A load set after the parasitics is timed wrongly, so it comes first
    set_load $load [get_ports -filter "direction == output" *]
    read_spef $views_dir/${design_name}_func_$corner.spef
    read_constraints $build_dir/func_model.sdc
    set_propagated_clock [all_clocks]
    unset_timing_derate
    report_worst_slack -max -digits 1

    set arcs [model_arcs $model_file]
    set time_scale 1e-12

    # Clock to output at every output. write_timing_model builds each table
    # from the output driver's own table, which departs from the flat path
    # by up to 10 ps either way (+7 to +10 ps on run R5b's database, -4 to
    # 0 ps on the same database with the updated kit), so the bound is
    # wider than for the constraint arcs.
    set lowest  1e9
    set highest -1e9
    set compared 0
    foreach port [get_ports -filter "direction == output" *] {
        set name  [get_full_name $port]
        set model [model_value $arcs $name rising_edge {cell_rise cell_fall} $load]
        set path  [sta::vertex_worst_arrival_path [lindex [[sta::get_port_pin_error port $port] vertices] 0] max]
        if {![dict size $model] && $path eq "NULL"} {
            continue
        }
        if {![dict size $model] || $path eq "NULL"} {
            verdict 0 "clock to output $name" "model arcs [dict size $model], flat path [expr {$path ne "NULL"}]"
            continue
        }
        set difference [expr {[tcl::mathfunc::max {*}[dict values $model]] - [$path arrival] / $time_scale}]
        incr compared
        if {$difference < $lowest} {
            set lowest $difference
            set lowest_port $name
        }
        if {$difference > $highest} {
            set highest $difference
            set highest_port $name
        }
    }
    verdict [expr {$compared && $lowest >= -[dict get $tolerance output] && $highest <= [dict get $tolerance output]}] \
        "clock to output, $compared ports" [format "at %.1f fF, model minus flat %+.1f ps (%s) to %+.1f ps (%s)" \
        $load $lowest $lowest_port $highest $highest_port]

    # Latest and earliest clock to output at one port each, for the notes
    foreach port {sh_rsp_valid l2_rd_valid axi_rvalid} {
        set vertex [lindex [[sta::get_port_pin_error port [get_ports $port]] vertices] 0]
        set late  [expr {[[sta::vertex_worst_arrival_path $vertex max] arrival] / $time_scale}]
        set early [expr {[[sta::vertex_worst_arrival_path $vertex min] arrival] / $time_scale}]
        puts [format "Flat clock to output %-14s latest %6.1f ps  earliest %6.1f ps" $port $late $early]
    }

    # Setup and hold at the inputs of each interface, and at the inputs with
    # the largest setup and hold in the model
    set inputs {sh_req_valid sh_req_data[0] l2_fill_valid l2_fill_data[0] axi_awvalid axi_wdata[0] rst_n ctrl_rst_n}
    foreach type {setup_rising hold_rising} {
        set largest ""
        set largest_value -1e9
        dict for {pin pin_arcs} $arcs {
            dict for {related value} [model_value $arcs $pin $type {rise_constraint fall_constraint} 0] {
                if {$value > $largest_value} {
                    set largest $pin
                    set largest_value $value
                }
            }
        }
        lappend inputs $largest
    }
    foreach name [lsort -unique $inputs] {
        foreach {type kind} {setup_rising max hold_rising min} {
            set model [model_value $arcs $name $type {rise_constraint fall_constraint} 0]
            set path_end [lindex [find_timing_paths -from [get_ports $name] -path_delay $kind -group_path_count 1] 0]
            if {$path_end eq "" || ![dict size $model]} {
                verdict 0 "$type $name" "model arcs [dict size $model], flat path [expr {$path_end ne ""}]"
                continue
            }
            set clock   [sta::get_name [$path_end target_clk]]
            set data   [expr {([$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]) / $time_scale}]
            set capture [expr {[$path_end target_clk_delay] / $time_scale}]
            set margin  [expr {[$path_end margin] / $time_scale}]
            set flat    [expr {$kind eq "max" ? $data - $capture + $margin : $capture - $data + $margin}]
            if {![dict exists $model $clock]} {
                verdict 0 "$type $name" "flat path captured by $clock, model arcs to [dict keys $model]"
                continue
            }
            set value [dict get $model $clock]
            set limit [dict get $tolerance [expr {$kind eq "max" ? "setup" : "hold"}]]
            verdict [expr {abs($value - $flat) <= $limit}] "$type $name" \
                [format "model %7.1f ps, flat %7.1f ps (%s)" $value $flat $clock]
        }
    }

    # Insertion delay: the earliest and latest rising edge at a register
    # clock pin
    foreach clock {clk ctrl_clk} {
        set latest  -1e9
        set earliest 1e9
        foreach pin [all_registers -clock $clock -clock_pins] {
            set vertex [lindex [$pin vertices] 0]
            set late  [sta::vertex_worst_arrival_path_rf $vertex rise max]
            set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
            if {$late ne "NULL"} {
                set latest [expr {max($latest, [$late arrival] / $time_scale)}]
            }
            if {$early ne "NULL"} {
                set earliest [expr {min($earliest, [$early arrival] / $time_scale)}]
            }
        }
        set model_late  [dict get [model_value $arcs $clock max_clock_tree_path {cell_rise} 0] ""]
        set model_early [dict get [model_value $arcs $clock min_clock_tree_path {cell_rise} 0] ""]
        verdict [expr {abs($model_late - $latest) <= [dict get $tolerance setup] &&
                       abs($model_early - $earliest) <= [dict get $tolerance hold]}] "insertion $clock" \
            [format "model %6.1f to %6.1f ps, flat registers %6.1f to %6.1f ps" $model_early $model_late $earliest $latest]
    }

    if {$failures} {
        error "$failures comparisons with flat timing failed"
    }
}
