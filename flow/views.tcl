# ============================================================================
# views.tcl    Hand-off views from the final database
# ============================================================================

set ::clock_tree_built 1

source flow/load_backend.tcl

set view      $::env(VIEW)
set views_dir $build_dir/views
if {$view ni {abstract extract model sdc check}} {
    error "unknown view $view"
}
set libraries [dict create slow $liberty_slow fast $liberty_fast]

# Each view is written under a temporary name and renamed once complete, so
# that a session that stops leaves no file that make would take as current
proc finish_view {file_name} {
    file rename -force $file_name.part $file_name
    puts "Wrote $file_name"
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

    set channel [open $lef_file.part]
    set lef [read $channel]
    close $channel
    set layer_obstruction "\n    LAYER $routing(reserved_layer) ;\n(?:     RECT \[^\n\]*\n)+"
    if {[regsub $layer_obstruction $lef "\n    LAYER $routing(reserved_layer) ;\n$rects" lef] != 1} {
        error "$lef_file: no single $routing(reserved_layer) obstruction to cut"
    }
    set channel [open $lef_file.part w]
    puts -nonewline $channel $lef
    close $channel
    puts "Opened [llength $reserved_x] reserved $routing(reserved_layer) tracks in the obstruction"

    finish_view $lef_file
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extraction rewrites the wires of the database that it reads, which is
# therefore never saved here
if {$view eq "extract"} {
    read_db $build_dir/final.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef_file $views_dir/${design_name}_func_slow.spef
    write_spef $spef_file.part
    finish_view $spef_file
}

# ----------------------------------------------------------------------------
# Timing model, one corner per session
# ----------------------------------------------------------------------------

# Each corner has a session of its own, because with both loaded the fast
# model takes the slow corner's clock-to-output. The constraints are a copy
# without set_driving_cell, since the model would count that driver into
# every arc and the chip brings its own.
if {$view eq "model"} {
    set corner $::env(CORNER)
    read_db $build_dir/final.odb
    foreach lib [concat [dict get $libraries $corner] $liberty_macro] {
        read_liberty $lib
    }
    read_spef $views_dir/${design_name}_func_$corner.spef
    read_constraints $build_dir/func_model.sdc
    set_propagated_clock [all_clocks]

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
    finish_view $sdc_file
}

# ----------------------------------------------------------------------------
# Check of the views
# ----------------------------------------------------------------------------

if {$view eq "check"} {
    read_lef $lef_tech
    read_lef $views_dir/$design_name.lef
    set master [[ord::get_db] findMaster $design_name]
    if {$master eq "NULL"} {
        error "abstract has no macro $design_name"
    }

    # Supply pins are the M9 straps over the full height
    foreach {net type} {VDD POWER VSS GROUND} {
        set terminal [$master findMTerm $net]
        if {$terminal eq "NULL" || [$terminal getSigType] ne $type} {
            error "abstract has no $type pin $net"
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
        if {!$straps} {
            error "abstract pin $net has no M9 strap, only shapes on [dict keys $layers]"
        }
        puts "Abstract pin $net: $straps M9 straps, shapes by layer $layers"
    }

    foreach corner {slow fast} {
        read_liberty $views_dir/${design_name}_$corner.lib
        set cell ${design_name}_$corner/$design_name
        if {![llength [get_lib_cells -quiet $cell]]} {
            error "${design_name}_$corner.lib has no cell $design_name"
        }
        foreach clock {clk ctrl_clk} {
            if {![llength [get_lib_pins -quiet $cell/$clock]]} {
                error "${design_name}_$corner.lib: $design_name has no pin $clock"
            }
        }
        puts "Timing model $corner: $design_name with clk and ctrl_clk"
    }
}
