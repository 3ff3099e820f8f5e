# ============================================================================
# settings_repair.tcl    Settings of the stages after detailed route
# ============================================================================

source flow/settings_backend.tcl

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The technology LEF gives the cuts no resistance, so extraction takes the
# kit's via values from setRC.tcl, in ohms per cut
set repair(extraction_rules)  $rc_rules
set repair(cut_resistance)    {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}

# ----------------------------------------------------------------------------
# Repair after routing
# ----------------------------------------------------------------------------

set repair(slew_margin)          20
set repair(cap_margin)           10
set repair(setup_iterations)     150

# Margins over the sign-off, in ps. With two corners in one session the
# port budgets' reference register moves, and port paths read up to 1.0 ps
# better here than in the sign-off (T14). The reroute after repair cost up
# to 1.3 ps of setup (T15) and 2.3 ps of hold (R7c). Hold keeps 5 ps more
# for the chip's flat timing, where hold inside a block reads worse.
set repair(setup_margin)         3
set repair(hold_margin)          8

# Moves that setup repair leaves out. Buffering, pin swaps and cloning
# gained at most 17 ps over sizing alone on R6c's estimates (T09), and
# buffer removal stopped repair_timing with GRT-0703 while the incremental
# global route was open.
set repair(setup_skip)           {-skip_buffering -skip_buffer_removal -skip_pin_swap -skip_gate_cloning}
set repair(buffer_skip)          {-skip_buffer_removal -skip_pin_swap -skip_gate_cloning}

set repair(hold_buffer_percent)  1

# Resized cells may move in the frozen flow; the ECO keeps every origin
set repair(keep_origins)         0

# A routed leaf clock net reaching further than this beyond its pins, in
# um, is routed again; the descriptor registers' nets reach 24 um and more
# beyond their pins. A root or trunk net is taken only where one of its
# loads breaks the slew limit: at 10 um the trunk net clknet_3_3_0_clk was
# taken (hold -9.1 ps at FF), and in R6 the root and a trunk net were,
# which put three port registers outside their band. Left as routed, that
# trunk brought two leaf buffers to 346 ps of slew.
set repair(clock_detour)         20
set repair(trunk_sink_buffer)    BUFx4_ASAP7_75t_L

# A port register earlier than the sign-off's band less this margin, in ps,
# gets clock buffers in front of it, at most port_delay_stages. The margin
# covers the latency that rerouting its leaf net moves.
set repair(port_band_margin)     10
set repair(port_delay_buffer)    BUFx2_ASAP7_75t_L
set repair(port_delay_stages)    4
set repair(clock_guide_layers)   {M4 M5 M6}
set repair(clock_pin_layers)     {M1 M2 M3 M4}

# A net whose wires or global route reach further than this beyond its
# pins, in um, is routed again with guides over its pins' box. R6's repaired
# layout held 165 such nets, the slew misses' XOR2x2 net among them
# (244 um of wire over pins 54 um apart).
set repair(signal_detour)        20
set repair(signal_guide_layers)  {M2 M3 M4 M5 M6}
set repair(signal_pin_layers)    {M1 M2}

# ----------------------------------------------------------------------------
# Detailed route after repair
# ----------------------------------------------------------------------------

set repair(route_attempts)       3
set repair(route_free_gb)        24
set repair(route_wait_minutes)   90

# These pins lost their access points and stopped the router with
# DRT-1231 though their cells and nets were unchanged: the SE pin in the
# routes after repair on R4 and on the frozen ECO, the SI pin in T06. Their
# cells' nets start unrouted.
set repair(route_fresh_cells) {
    u_sector_tags.set_pointers\[73\]$_SDFFE_PN0P_
    u_decoder.shift_middle\[26\]$_SDFF_PN0_
}
