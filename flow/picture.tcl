# ============================================================================
# picture.tcl    Cell outlines and connectivity for the layout picture
# ============================================================================

source flow/load.tcl
set picture_db [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "final.odb"}]
read_db $build_dir/$picture_db

set block [ord::get_db_block]
set die   [$block getDieArea]

set out [open $build_dir/reports/picture_cells.txt w]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"

# Only nets of logic join cells to a unit: clocks, supplies and wide
# fan-outs would pull every cell into one
set max_fanout 16

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
        continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $max_fanout} {
            continue
        }
        lappend nets [$net getId]
    }
    set box  [$inst getBBox]
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    puts $out "$kind [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [join $nets ,]"
}
close $out
