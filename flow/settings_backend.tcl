# ============================================================================
# settings_backend.tcl    Flow settings from clock tree to GDS
# ============================================================================

source flow/settings.tcl

# ----------------------------------------------------------------------------
# Fast corner libraries
# ----------------------------------------------------------------------------

set liberty_fast {}
foreach vt $vt_tags {
    set name [dict get $vt_names $vt]
    lappend liberty_fast \
        $kit_dir/lib/asap7sc7p5t_AO_${name}_FF_nldm_211120.lib \
        $kit_dir/lib/asap7sc7p5t_INVBUF_${name}_FF_nldm_220122.lib \
        $kit_dir/lib/asap7sc7p5t_OA_${name}_FF_nldm_211120.lib \
        $kit_dir/lib/asap7sc7p5t_SIMPLE_${name}_FF_nldm_211120.lib \
        $kit_dir/lib/asap7sc7p5t_SEQ_${name}_FF_nldm_220123.lib
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

set cts(root_buffer)            BUFx12_ASAP7_75t_L
set cts(port_buffer)            BUFx16f_ASAP7_75t_L
set cts(delay_buffer)           BUFx4_ASAP7_75t_L
set cts(balance_tolerance)      8
set cts(buffers)                {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts(cluster_size)           20
set cts(cluster_diameter)       40
set cts(gate_diameter)          40
set cts(gate_sinks)             40
set cts(gate_cluster_size)      8
set cts(gate_cluster_diameter)  40
set cts(setup_iterations)       150
set cts(hold_margin)            15
set cts(hold_buffer_percent)    20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route(adjustments) {
    M2  0.50
    M3  0.35
    M4  0.25
    M5  0.25
    M6  0.20
    M7  0.20
}
set route(iterations)         64
set route(hold_buffer_percent) 2
set route(fill_cells)         {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

set gds(layer_map)            $platform_dir/KLayout/asap7.lyt
set gds(cells)                [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]

# ----------------------------------------------------------------------------
# Derivative B
# ----------------------------------------------------------------------------

if {[info exists ::env(VARIANT)] && $::env(VARIANT) eq "b"} {
    source flow/settings_b.tcl
}
