# ============================================================================
# velella_tex_shift.sdc    Scan shift mode constraints, ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set scan_period 10000.0

create_clock -name scan_clk      -period $scan_period -waveform [list 0 [expr {$scan_period / 2}]] [get_ports clk]
create_clock -name scan_ctrl_clk -period $scan_period -waveform [list 0 [expr {$scan_period / 2}]] [get_ports ctrl_clk]

set_clock_uncertainty -setup 27.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

# The chip keeps the skew between the clk and ctrl_clk pins within 10 ps at
# every corner, so paths between the two carry that much more uncertainty
set_clock_uncertainty -setup 37.0 -from [get_clocks scan_clk]      -to [get_clocks scan_ctrl_clk]
set_clock_uncertainty -setup 37.0 -from [get_clocks scan_ctrl_clk] -to [get_clocks scan_clk]
set_clock_uncertainty -hold  18.0 -from [get_clocks scan_clk]      -to [get_clocks scan_ctrl_clk]
set_clock_uncertainty -hold  18.0 -from [get_clocks scan_ctrl_clk] -to [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Port environment and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_inputs]
set_load 5.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only
foreach macro {fakeram_256x128 fakeram7_64x28 fakeregfile_64x64 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl

set shift_budget [expr {0.40 * $scan_period}]

# ----------------------------------------------------------------------------
# scan_clk ports
# ----------------------------------------------------------------------------

set outside [at_mean_arrival scan_clk]

set core_inputs  [get_ports -filter "direction == input"  {sh_* l2_* rst_n}]
set core_outputs [get_ports -filter "direction == output" {sh_* l2_*}]
set_input_delay  {*}$outside -max $shift_budget $core_inputs
set_input_delay  {*}$outside -min 0.0           $core_inputs
set_output_delay {*}$outside -max $shift_budget $core_outputs
set_output_delay {*}$outside -min 0.0           $core_outputs

set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$outside -max $shift_budget $core_scan_inputs
set_input_delay  {*}$outside -min 0.0           $core_scan_inputs
set_output_delay {*}$outside -max $shift_budget $core_scan_outputs
set_output_delay {*}$outside -min 0.0           $core_scan_outputs

# The chip switches scan_en between shift and capture cycles, so it is timed
# here and not held by case analysis. It also reaches the scan_ctrl_clk
# registers and the clock gates' test pins, and since both scan clocks are
# in phase and synchronous, one delay on scan_clk times those paths too.
set_input_delay  {*}$outside -max $shift_budget [get_ports scan_en]
set_input_delay  {*}$outside -min 0.0           [get_ports scan_en]

# ----------------------------------------------------------------------------
# scan_ctrl_clk ports
# ----------------------------------------------------------------------------

set outside [at_mean_arrival scan_ctrl_clk]

set control_inputs  [get_ports -filter "direction == input"  {axi_* ctrl_rst_n}]
set control_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$outside -max $shift_budget $control_inputs
set_input_delay  {*}$outside -min 0.0           $control_inputs
set_output_delay {*}$outside -max $shift_budget $control_outputs
set_output_delay {*}$outside -min 0.0           $control_outputs

set_input_delay  {*}$outside -max $shift_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$outside -min 0.0           [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max $shift_budget [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0           [get_ports {scan_out[7]}]
