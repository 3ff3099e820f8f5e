# ============================================================================
# settings_repair.tcl    Settings of the stages after detailed route
# ============================================================================

source flow/settings_backend.tcl

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The technology LEF gives the cuts no resistance, so extraction takes the
# kit's via values from setRC.tcl, in ohms per cut
set repair(extraction_rules)  $platform_dir/rcx_patterns.rules
set repair(cut_resistance)    {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
