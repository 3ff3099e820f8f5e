# ============================================================================
# check_sdc.tcl    A mode's constraints read against the stitched netlist
# ============================================================================

source flow/load.tcl
read_db $build_dir/stitched.odb
read_libraries
read_constraints $::env(SDC_CHECK)

# Where scan_en is held high (the frozen design's shift mode), OpenSTA passes
# no edge through a clock gate, so the registers behind the gates read as
# unclocked; the count is reported, and only the functional mode's
# check_setup stops the flow
tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
set summary [regexp -all -inline -line {^Warning:.*$} $setup_log]
puts "$::env(SDC_CHECK): constraints matched, check_setup [expr {[llength $summary] ? [join $summary {; }] : {clean}}]"
