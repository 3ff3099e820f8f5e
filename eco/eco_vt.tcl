# ============================================================================
# eco_vt.tcl    SLVT swap of the routed ECO on extracted parasitics
# ============================================================================

set ::clock_tree_built 1

source flow/load_backend.tcl
source flow/settings_repair.tcl

set reports $build_dir/reports

open_routed_corners eco_routed.odb eco_routed.spef

set timing_report [timing_figures "ECO routed, extracted"]

# ----------------------------------------------------------------------------
# Vt swap
# ----------------------------------------------------------------------------

# Same footprint and pins, so the routed wires stay
source flow/vt_swap.tcl
check_slvt_share
lappend timing_report {*}[timing_figures "ECO after Vt swap"]

save_stage eco_swapped.odb

set summary [open $reports/eco_vt.txt w]
puts $summary [join $timing_report \n]
close $summary
