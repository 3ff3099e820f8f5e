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
