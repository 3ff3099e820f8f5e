# ============================================================================
# taps.tcl    Well taps and end caps
# ============================================================================

source flow/load.tcl
open_stage floorplan.odb

tapcell \
    -distance       $taps(distance) \
    -tapcell_master $taps(master) \
    -endcap_master  $taps(master) \
    -halo_width_x   $floorplan(macro_halo) \
    -halo_width_y   $floorplan(macro_halo) \
    -row_min_width  $floorplan(row_min_width)

save_stage taps.odb
