# ============================================================================
# route_vt.tcl    SLVT swap on extracted parasitics after routing
# ============================================================================

set ::clock_tree_built 1

source flow/load_backend.tcl
source flow/settings_repair.tcl

open_routed_corners routed.odb routed.spef

proc report_figures {label} {
    foreach corner {slow fast} {
        puts [format "%-7s %-4s setup %7.1f ps TNS %8.1f ns  hold %6.1f ps TNS %6.1f ns" $label $corner \
            [sta::worst_slack -max -corner $corner] \
            [expr {[sta::total_negative_slack -max -corner $corner] / 1000.0}] \
            [sta::worst_slack -min -corner $corner] \
            [expr {[sta::total_negative_slack -min -corner $corner] / 1000.0}]]
    }
}

report_figures routed

# ----------------------------------------------------------------------------
# Vt swap
# ----------------------------------------------------------------------------

# Same footprint and pins, so every wire stays and no routing follows
source flow/vt_swap.tcl
check_slvt_share

report_figures swapped
save_stage swapped.odb
