# ============================================================================
# route_tools.tcl    Guides and port registers for the stages after routing
# ============================================================================

# A box widened to whole global-routing cells
proc gcell_box {x0 y0 x1 y1} {
    set grid [[ord::get_db_block] getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set die [[ord::get_db_block] getDieArea]
    set left   [$die xMin]
    set bottom [$die yMin]
    set right  [$die xMax]
    set top    [$die yMax]
    foreach x $xs {
        if {$x <= $x0} { set left $x }
        if {$x >= $x1 && $right == [$die xMax]} { set right $x }
    }
    foreach y $ys {
        if {$y <= $y0} { set bottom $y }
        if {$y >= $y1 && $top == [$die yMax]} { set top $y }
    }
    return [odb::new_Rect $left $bottom $right $top]
}

# Guides over a net's pins' box on the given layers, and a stack down to
# each pin
proc guide_pins_box {net box_layers pin_layers} {
    set tech [ord::get_db_tech]
    $net clearGuides
    set pins [$net getTermBBox]
    foreach name $box_layers {
        set layer [$tech findLayer $name]
        odb::dbGuide_create $net $layer $layer \
            [gcell_box [$pins xMin] [$pins yMin] [$pins xMax] [$pins yMax]] 0
    }
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        foreach name $pin_layers {
            set layer [$tech findLayer $name]
            odb::dbGuide_create $net $layer $layer \
                [gcell_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0
        }
    }
}

# Cells on port paths: endpoints of the data inputs and startpoints of the
# outputs, as a dict keyed by cell name
proc port_register_cells {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni [list clk ctrl_clk $::scan(enable_port)]} {
            lappend inputs $port
        }
    }
    set cells {}
    foreach inst [get_fanout -from $inputs -endpoints_only -only_cells -flat] {
        dict set cells [get_full_name $inst] 1
    }
    foreach inst [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
        dict set cells [get_full_name $inst] 1
    }
    return $cells
}

# A cell that the repair sized up keeps its origin where the sites to its
# right are free of the cells that stay (fixed), and otherwise takes back
# its former size in its new Vt. sizes maps each such cell to its former
# master. Returns the number taken back.
proc fit_at_origin {sizes fixed} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set spans  [dict create]
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$inst isPlaced]} {
            continue
        }
        if {[$master isBlock]} {
            lappend macros [$inst getBBox]
        } elseif {[dict exists $fixed [$inst getName]] || [$master getType] eq "CORE_WELLTAP"} {
            set box [$inst getBBox]
            dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
        }
    }
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set taken 0
    dict for {name former} $sizes {
        set inst   [$block findInst $name]
        set master [$inst getMaster]
        set start  [$db findMaster $former]
        if {[$master getWidth] <= [$start getWidth]} {
            continue
        }
        lassign [$inst getLocation] x y
        set right [expr {$x + [$master getWidth]}]
        set fits  0
        foreach segment [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}] {
            lassign $segment x0 x1
            if {$x >= $x0 && $right <= $x1} {
                set fits 1
            }
        }
        set top   [expr {$y + [$master getHeight]}]
        foreach box $macros {
            if {[$box xMin] < $right && [$box xMax] > $x && [$box yMin] < $top && [$box yMax] > $y} {
                set fits 0
            }
        }
        foreach span [expr {[dict exists $spans $y] ? [dict get $spans $y] : {}}] {
            lassign $span x0 x1 other
            if {$other ne $name && $x0 < $right && $x1 > $x} {
                set fits 0
                break
            }
        }
        if {$fits} {
            continue
        }
        regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] suffix
        set target [regsub {_ASAP7_75t_(L|R|SL)$} $former $suffix]
        if {[$db findMaster $target] eq "NULL"} {
            set target $former
        }
        if {![replace_cell [sta::find_instance [string map {\\ {}} $name]] $target]} {
            error "cell $name could not take back $target"
        }
        puts "Cell $name: [$master getName] does not fit at its origin, $target instead"
        incr taken
    }
    return $taken
}
