# ============================================================================
# eco_flow.sdc    ECO's flow constraints with scan enable delays
# ============================================================================

source sdc/velella_tex_func.sdc

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The hold repair frees scan_en from its case analysis. This minimum delay,
# the one that the ECO's mode shift gives scan_en at the same clock pin,
# then brings its paths to the SE and test-enable pins into that repair. No
# maximum is set, since the setup paths belong to mode shift.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
