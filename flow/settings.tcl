# ============================================================================
# settings.tcl    Flow settings for velella_tex by stage
# ============================================================================

set design_name   velella_tex
set build_dir     $::env(BUILD_DIR)
set kit_dir       $::env(KIT_DIR)
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set threads       $::env(THREADS)
set rc_rules      $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set vt_tags       {L R SL}
set vt_names      {L LVT R RVT SL SLVT}

set liberty_slow  {}
foreach vt $vt_tags {
    set name [dict get $vt_names $vt]
    lappend liberty_slow \
        $kit_dir/lib/asap7sc7p5t_AO_${name}_SS_nldm_211120.lib \
        $kit_dir/lib/asap7sc7p5t_INVBUF_${name}_SS_nldm_220122.lib \
        $kit_dir/lib/asap7sc7p5t_OA_${name}_SS_nldm_211120.lib \
        $kit_dir/lib/asap7sc7p5t_SIMPLE_${name}_SS_nldm_211120.lib \
        $kit_dir/lib/asap7sc7p5t_SEQ_${name}_SS_nldm_220123.lib
}

set macro_masters {fakeram_256x128 fakeram7_64x28 fakeregfile_64x64 fakeregfile_128x64}
set liberty_macro {}
set lef_macro     {}
foreach master $macro_masters {
    lappend liberty_macro $kit_dir/lib/$master.lib
    lappend lef_macro     $kit_dir/lef/$master.lef
}

set lef_tech      $kit_dir/lef/asap7_tech_1x_201209.lef
set lef_cells     {}
foreach vt $vt_tags {
    lappend lef_cells $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set synth(clock_period_ps)  909
set synth(flop_liberty)     $kit_dir/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set synth(tie_high)         {TIEHIx1_ASAP7_75t_L H}
set synth(tie_low)          {TIELOx1_ASAP7_75t_L L}
set synth(buffer)           {BUFx2_ASAP7_75t_L A Y}
set synth(abc_driver)       BUFx2_ASAP7_75t_L
set synth(abc_load_ff)      3.9
# abc sees each unit's cones alone, without clock-to-output, setup,
# uncertainty or wires, so it aims at 700 ps of the 909 ps period. dc2 -l
# keeps the logic levels of the RTL's hand-built adders and selects, and the
# choice network of &dch is left out: the stock script deepened the address
# generation from 25 to 39 levels. On the same RTL, placed and with
# repair_design, this gave WNS -486 ps and TNS -210 ns against -583 ps and
# -444 ns with the stock script at 909 ps, for 0.9% more cells
set synth(abc_delay_ps)     700
set synth(abc_script) {
    strash
    &get -n
    &fraig -x
    &put
    scorr
    dc2 -l
    strash
    &get -n
    &nf {D}
    &put
    buffer
    upsize {D}
    dnsize {D}
    stime -p
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set floorplan(site)             asap7sc7p5t
set floorplan(utilization)      0.53
set floorplan(utilization_tol)  0.01
set floorplan(aspect)           1.3
set floorplan(aspect_tol)       0.01
set floorplan(core_margin)      1.08

# Outline fixed at RTL freeze: the frozen netlist at 53% and 1.3:1
set floorplan(die_width)        163.080
set floorplan(die_height)       211.950
set floorplan(remove_buffers)   0

# Region widths of the first estimate, for a core 146 um wide
set floorplan(estimate_width)   146.0
set floorplan(west_strip)       50.0
set floorplan(channel)          50.0
set floorplan(east_strip)       12.0
set floorplan(south_strip)      22.0

# Rows beside a macro are at least this wide, or removed
set floorplan(row_min_width)    14.0
set floorplan(macro_halo)       1.08
set floorplan(macro_gap)        1.08

# Allowed orientations by pin side (all macro pins are on the LEF's west edge)
set floorplan(pins_west)        {R0 MX}
set floorplan(pins_east)        {MY R180}

# Pin edges by port name
set floorplan(pin_edges) {
    west   {sh_*}
    east   {l2_*}
    south  {axi_* clk ctrl_clk rst_n ctrl_rst_n scan_*}
}
set floorplan(pin_layer_horizontal)  M4
set floorplan(pin_layer_vertical)    M5

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set routing(signal_bottom)      M2
set routing(signal_top)         M7
set routing(clock_bottom)       M4
set routing(supply_layers)      {M8 M9}
set routing(reserved_layer)     M7
set routing(reserved_every)     3
set routing(layer_adjustment)   0.25

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------

set taps(master)                TAPCELL_ASAP7_75t_R
set taps(distance)              25

set grid(rail_width)            0.018
set grid(rail_pitch)            0.54

# M8 straps sit on rails of their own net with the two rows under each
# removed, so that no rail runs beneath them and the M9 stacks to the rails
# never cross an M8 strap; VSS rails lie on even row edges, VDD on odd ones.
# pdngen keeps a wider strap's spacing class around it, which would cut the
# stacks of the next rails too, so M8 gets more straps rather than wider
# ones.
set grid(m8_width)              0.36
set grid(m8_pitch)              10.8
set grid(m8_offset)             5.4
set grid(m8_spacing)            4.77
set grid(m8_band_rows)          2

# M9 straps repeat every 33 reserved-track periods of M7 on each net, with
# VDD 49 tracks after VSS, so that every stack lands its M7 pad on a free
# track. They stay under 1.805 um, above which pdngen wants two cuts a layer
# and drops the single-column rail stacks. The first VSS strap sits at the
# core's west edge, where the rails would otherwise end 6 um from a stack.
set grid(m9_width)              1.8
set grid(m9_pitch)              6.336
set grid(m9_spacing)            1.336
set grid(m9_offset)             0.92
set grid(bump_pitch)            50
set grid(bump_size)             16
set grid(bump_first)            {VDD {45.6 25.0} VSS {51.9 50.0}}
set grid(supply_volts)          0.63
set grid(cut_pitch_m6)          0.078
set grid(cut_pitch_m8)          0.114
set grid(macro_cut_pitch)       0.192
set grid(macro_stack_columns)   7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan(chain_count)           8
set scan(enable_port)           scan_en
set scan(input_port)            scan_in
set scan(output_port)           scan_out
set scan(twins) {
    DFFHQNx1  SDFHx1
    DFFHQNx2  SDFHx2
    DFFHQNx3  SDFHx3
    DFFLQNx1  SDFLx1
    DFFLQNx2  SDFLx2
    DFFLQNx3  SDFLx3
}

# Chains by clock domain, in chain order
set scan(domains) {
    clk       {0 1 2 3 4 5 6}
    ctrl_clk  {7}
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place(density)              0.62
set place(slvt_max_share)       0.25
set place(clock_wire_layer)     M5
set place(slew_margin)          10
set place(cap_margin)           10
set place(setup_margin)         0
set place(repair_tns)           100
set place(max_utilization)      70
set place(image_width)          400

# Signal wires at placement, in kohm/um and fF/um. The kit's correlation
# values read 18 ps of WNS and 13 ns of TNS kinder than the extracted
# parasitics of the same routed placement; capacitance 8% higher matched
# both within 4 ps and 1.5 ns, with resistance unchanged.
set place(wire_resistance)      0.0323
set place(wire_capacitance)     0.1872

# The Vt swap stops well under the ceiling, so that later hold buffers
# and repairs still have room
set place(slvt_swap_share)      0.21
set place(slvt_swap_slack)      10
set place(slvt_swap_rounds)     4
set place(slvt_swap_endpoints)  5000
set place(slvt_hold_margin)     10

# ----------------------------------------------------------------------------
# Timing-driven global placement
# ----------------------------------------------------------------------------

# Overflow percentages at which critical nets are weighted again
set place_timing(reweight_overflow)  {64 20}

# ----------------------------------------------------------------------------
# Derivative B
# ----------------------------------------------------------------------------

if {[info exists ::env(VARIANT)] && $::env(VARIANT) eq "b"} {
    source flow/settings_b.tcl
}
