# ============================================================================
# velella_tex_func.sdc    Functional mode constraints, ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clk_period       909.0
set ctrl_clk_period  1818.0

create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2}]] [get_ports clk]

# ctrl_clk is clk divided by two in the chip's clock generator and enters on
# its own pin, its rising edges at the pins coinciding with every second edge
# of clk, so both are timed together as synchronous clocks
create_clock -name ctrl_clk -period $ctrl_clk_period -waveform [list 0 [expr {$ctrl_clk_period / 2}]] [get_ports ctrl_clk]

set_clock_uncertainty -setup 27.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

# The chip keeps the skew between the clk and ctrl_clk pins within 10 ps at
# every corner, so paths between the two carry that much more uncertainty
set_clock_uncertainty -setup 37.0 -from [get_clocks clk]      -to [get_clocks ctrl_clk]
set_clock_uncertainty -setup 37.0 -from [get_clocks ctrl_clk] -to [get_clocks clk]
set_clock_uncertainty -hold  18.0 -from [get_clocks clk]      -to [get_clocks ctrl_clk]
set_clock_uncertainty -hold  18.0 -from [get_clocks ctrl_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is held low in functional mode
set_case_analysis 0 [get_ports scan_en]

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

# ----------------------------------------------------------------------------
# clk interfaces
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk]

set shader_budget [expr {0.45 * $clk_period}]
set shader_inputs  [get_ports -filter "direction == input"  sh_*]
set shader_outputs [get_ports -filter "direction == output" sh_*]
set_input_delay  {*}$outside -max $shader_budget $shader_inputs
set_input_delay  {*}$outside -min 0.0            $shader_inputs
set_output_delay {*}$outside -max $shader_budget $shader_outputs
set_output_delay {*}$outside -min 0.0            $shader_outputs

set l2_budget  [expr {0.55 * $clk_period}]
set l2_inputs  [get_ports -filter "direction == input"  l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay  {*}$outside -max $l2_budget $l2_inputs
set_input_delay  {*}$outside -min 0.0        $l2_inputs
set_output_delay {*}$outside -max $l2_budget $l2_outputs
set_output_delay {*}$outside -min 0.0        $l2_outputs

set_input_delay  {*}$outside -max $shader_budget [get_ports rst_n]
set_input_delay  {*}$outside -min 0.0            [get_ports rst_n]

set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$outside -max $shader_budget $core_scan_inputs
set_input_delay  {*}$outside -min 0.0            $core_scan_inputs
set_output_delay {*}$outside -max $shader_budget $core_scan_outputs
set_output_delay {*}$outside -min 0.0            $core_scan_outputs

# ----------------------------------------------------------------------------
# ctrl_clk interfaces
# ----------------------------------------------------------------------------

set outside [at_mean_arrival ctrl_clk]

set control_budget  [expr {0.40 * $ctrl_clk_period}]
set control_inputs  [get_ports -filter "direction == input"  axi_*]
set control_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$outside -max $control_budget $control_inputs
set_input_delay  {*}$outside -min 0.0             $control_inputs
set_output_delay {*}$outside -max $control_budget $control_outputs
set_output_delay {*}$outside -min 0.0             $control_outputs

set_input_delay  {*}$outside -max $control_budget [get_ports ctrl_rst_n]
set_input_delay  {*}$outside -min 0.0             [get_ports ctrl_rst_n]

set_input_delay  {*}$outside -max $control_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$outside -min 0.0             [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max $control_budget [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0             [get_ports {scan_out[7]}]
