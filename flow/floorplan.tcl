# ============================================================================
# floorplan.tcl    Die, macro columns, row cuts and pins
# ============================================================================

source flow/load.tcl

read_lef $lef_tech
foreach lef [concat $lef_cells $lef_macro] {
    read_lef $lef
}
read_libraries
read_verilog $build_dir/synth.v
link_design $design_name
set_dont_use_cells
read_constraints $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Synthesis buffers
# ----------------------------------------------------------------------------

proc standard_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            incr count
        }
    }
    return $count
}

set cells_synthesized [standard_cells]
set buffers_removed   0
if {$floorplan(remove_buffers)} {
    set buffers {}
    foreach inst [$block getInsts] {
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend buffers [$inst getName]
        }
    }

    # An empty list would strip every buffer, so it stops the stage
    if {![llength $buffers]} {
        error "no synthesis buffer in the netlist"
    }
    remove_buffers {*}$buffers
    set buffers_removed [expr {$cells_synthesized - [standard_cells]}]
    puts [format "Buffers: %d of %d removed, %d cells before, %d after" \
        $buffers_removed [llength $buffers] $cells_synthesized [standard_cells]]
    write_verilog $build_dir/unbuffered.v
}

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

# The outline was sized at RTL freeze for the frozen netlist (53%, 1.3:1) and
# is kept as given, unless the settings leave it to the netlist. The starting
# utilization is reported against it.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach library [[ord::get_db] getLibs] {
    if {[set site [$library findSite $floorplan(site)]] ne "NULL"} {
        break
    }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set margin      $floorplan(core_margin)
set die_width   $floorplan(die_width)
set die_height  $floorplan(die_height)
if {$die_width eq "" || $die_height eq ""} {
    lassign [outline_for_area [expr {$cell_area + $macro_area}] $site_width $row_height] die_width die_height
    puts "Floorplan: outline sized from the netlist"
}
set core_width  [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site      $floorplan(site)
source $kit_dir/make_tracks.tcl

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]
puts [format "Floorplan: utilization %.2f%%, die aspect %.4f, die area %.1f um2" [expr {100.0 * $utilization}] \
    [expr {$die_height / $die_width}] [expr {$die_width * $die_height}]]

# ----------------------------------------------------------------------------
# Tie cells, one for each load
# ----------------------------------------------------------------------------

repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# The tie cells land on their loads' unplaced origins: the placer takes them
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus NONE
    }
}

# ----------------------------------------------------------------------------
# Regions, west to east
# ----------------------------------------------------------------------------

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set banks [macros_of fakeram_256x128]
set tags  [macros_of fakeram7_64x28]
set metas [macros_of fakeregfile_64x64]
set fifos [macros_of fakeregfile_128x64]
foreach {group count} [list banks 4 tags 4 metas 2 fifos 2] {
    if {[llength [set $group]] != $count} {
        error "expected $count $group macros, found [llength [set $group]]"
    }
}
lassign [master_size fakeram_256x128]    bank_width bank_height
lassign [master_size fakeram7_64x28]     tag_width  tag_height
lassign [master_size fakeregfile_64x64]  meta_width meta_height
lassign [master_size fakeregfile_128x64] fifo_width fifo_height

# The first estimate's west strip, channel and east strip share what the two
# bank columns leave of the real core width, in their estimated proportions.
# The east strip is then held to a row of at least the tap minimum beside
# the right bank column, and the other two give up the difference
set free_width     [expr {$core_width - 2.0 * $bank_width}]
set estimate_free  [expr {$floorplan(west_strip) + $floorplan(channel) + $floorplan(east_strip)}]
set west_width     [expr {$free_width * $floorplan(west_strip) / $estimate_free}]
set channel_width  [expr {$free_width * $floorplan(channel) / $estimate_free}]
set east_width     [expr {$free_width * $floorplan(east_strip) / $estimate_free}]
set east_minimum   [expr {$floorplan(row_min_width) + $floorplan(macro_halo) + $site_width}]
if {$east_width < $east_minimum} {
    set shortfall     [expr {$east_minimum - $east_width}]
    set west_width    [expr {$west_width - $shortfall * $floorplan(west_strip) / ($floorplan(west_strip) + $floorplan(channel))}]
    set channel_width [expr {$channel_width - $shortfall * $floorplan(channel) / ($floorplan(west_strip) + $floorplan(channel))}]
    set east_width    $east_minimum
}
puts [format "Regions: west strip %.2f, bank column %.2f, channel %.2f, bank column %.2f, east strip %.2f um" \
    $west_width $bank_width $channel_width $bank_width $east_width]

set core_left   $margin
set core_bottom $margin
set core_top    [expr {$margin + $core_height}]
set left_bank_x  [expr {$core_left + $west_width}]
set right_bank_x [expr {$left_bank_x + $bank_width + $channel_width}]

# The west column is shifted west until its narrow macros sit centred between
# two neighbouring M9 straps, so that each takes a strap of either supply
set strap_step  [expr {$grid(m9_pitch) / 2.0}]
set strap_first [expr {double([m9_first_center]) / $dbu}]
set column_east [expr {$left_bank_x - $floorplan(macro_gap)}]
set steps       [expr {floor(($column_east - $meta_width / 2.0 - $strap_first) / $strap_step - 0.5)}]
set column_east [expr {$strap_first + ($steps + 0.5) * $strap_step + $meta_width / 2.0}]

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

# place_macro snaps each macro to the manufacturing grid with its pins on the
# routing tracks, which moves it by up to a track pitch: macros at the north
# edge aim one M4 pitch low, and stacked macros are placed from the edges
# where their neighbours actually landed
set track_slack 0.048

proc place_snapped {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                 [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Bank columns, north edge, read-data pins meeting at mid-height
set upper_y [expr {$core_top - $bank_height - $track_slack}]
set upper [place_snapped [lindex $banks 0] $left_bank_x $upper_y MY]
set lower_y [expr {[lindex $upper 1] - $bank_height - $track_slack}]
place_snapped [lindex $banks 1] $left_bank_x  $lower_y R180
set upper [place_snapped [lindex $banks 2] $right_bank_x $upper_y R0]
set lower_y [expr {[lindex $upper 1] - $bank_height - $track_slack}]
place_snapped [lindex $banks 3] $right_bank_x $lower_y MX

# West strip column against the left bank column, pins facing west:
# metadata at the north edge, tags below it, pending FIFO at the south edge
set y [expr {$core_top - $track_slack}]
foreach meta $metas {
    set box [place_snapped $meta [expr {$column_east - $meta_width}] [expr {$y - $meta_height}] R0]
    set y [expr {[lindex $box 1] - $floorplan(macro_gap)}]
}
foreach tag $tags {
    set box [place_snapped $tag [expr {$column_east - $tag_width}] [expr {$y - $tag_height}] R0]
    set y [expr {[lindex $box 1] - $floorplan(macro_gap)}]
}
set y [expr {$core_bottom + $track_slack}]
foreach fifo $fifos {
    set box [place_snapped $fifo [expr {$column_east - $fifo_width}] $y R0]
    set y [expr {[lindex $box 3] + $floorplan(macro_gap)}]
}

# The south strip is what the bank columns leave below them
set column_bottom $core_top
foreach bank $banks {
    set column_bottom [expr {min($column_bottom, double([[[$block findInst $bank] getBBox] yMin]) / $dbu)}]
}
set south_height [expr {$column_bottom - $core_bottom}]
puts [format "Regions: south strip %.2f um tall below the bank columns" $south_height]

# ----------------------------------------------------------------------------
# Macro legality
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set placed_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    foreach other $placed_macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
    if {[$inst getOrient] ni [concat $floorplan(pins_west) $floorplan(pins_east)]} {
        error "[$inst getName] is turned to [$inst getOrient]"
    }
    $inst setPlacementStatus FIRM
    lappend placed_macros $inst
    puts [format "Macro %-40s %-20s %-5s at %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Rows beside macros
# ----------------------------------------------------------------------------

set halo $floorplan(macro_halo)
cut_rows -halo_width_x $halo -halo_width_y $halo

# A row segment too short to hold its own taps is removed, and a placement
# blockage keeps the placer out of its place
set minimum_row [expr {round($floorplan(row_min_width) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] >= $minimum_row} {
        continue
    }
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    puts [format "Row %s of %.3f um removed" [$row getName] [expr {double([$box dx]) / $dbu}]]
    odb::dbRow_destroy $row
}

# The rows under each M8 strap are removed (see the grid settings)
set band_centers {}
for {set y [expr {$core_bottom + $grid(m8_offset)}]} {$y < $core_top} {set y [expr {$y + $grid(m8_pitch)}]} {
    lappend band_centers $y [expr {$y + $grid(m8_width) + $grid(m8_spacing)}]
}
set band_rows 0
foreach center $band_centers {
    set low  [expr {round(($center - $grid(m8_band_rows) / 2.0 * $row_height) * $dbu)}]
    set high [expr {round(($center + $grid(m8_band_rows) / 2.0 * $row_height) * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $low && [$box yMax] <= $high} {
            odb::dbRow_destroy $row
            incr band_rows
        }
    }
}
puts "Removed $band_rows row segments under [llength $band_centers] M8 straps"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

constrain_pins
place_pins -hor_layers $floorplan(pin_layer_horizontal) -ver_layers $floorplan(pin_layer_vertical)

# ----------------------------------------------------------------------------
# Outline report
# ----------------------------------------------------------------------------

set report [open $build_dir/reports/floorplan_outline.txt w]
puts $report [format "cells_synthesized    %10d"   $cells_synthesized]
puts $report [format "buffers_removed      %10d"   $buffers_removed]
puts $report [format "cells_at_floorplan   %10d"   [expr {$cells_synthesized - $buffers_removed}]]
puts $report [format "cell_area_um2        %10.1f" $cell_area]
puts $report [format "macro_area_um2       %10.1f" $macro_area]
puts $report [format "die_width_um         %10.3f" $die_width]
puts $report [format "die_height_um        %10.3f" $die_height]
puts $report [format "die_area_um2         %10.1f" [expr {$die_width * $die_height}]]
puts $report [format "core_area_um2        %10.1f" [expr {$core_width * $core_height}]]
puts $report [format "utilization_pct      %10.2f" [expr {100.0 * $utilization}]]
puts $report [format "aspect               %10.4f" [expr {$die_height / $die_width}]]
puts $report [format "west_strip_um        %10.2f" $west_width]
puts $report [format "channel_um           %10.2f" $channel_width]
puts $report [format "east_strip_um        %10.2f" $east_width]
puts $report [format "south_strip_um       %10.2f" $south_height]
close $report

save_stage floorplan.odb
