# ============================================================================
# shift_sdc.patch    Shift constraints that time scan_en, frozen file
# ============================================================================

--- a/sdc/velella_tex_shift.sdc
+++ b/sdc/velella_tex_shift.sdc
@@ -22,13 +22,6 @@
 set_clock_uncertainty -hold  18.0 -from [get_clocks scan_ctrl_clk] -to [get_clocks scan_clk]
 
 # ----------------------------------------------------------------------------
-# Mode
-# ----------------------------------------------------------------------------
-
-# Scan enable is held high while the chains shift
-set_case_analysis 1 [get_ports scan_en]
-
-# ----------------------------------------------------------------------------
 # Port environment and derates
 # ----------------------------------------------------------------------------
 
@@ -71,6 +64,13 @@
 set_output_delay {*}$outside -max $shift_budget $core_scan_outputs
 set_output_delay {*}$outside -min 0.0           $core_scan_outputs
 
+# The chip switches scan_en between shift and capture cycles, so it is timed
+# here and not held by case analysis. It also reaches the scan_ctrl_clk
+# registers and the clock gates' test pins, and since both scan clocks are
+# in phase and synchronous, one delay on scan_clk times those paths too.
+set_input_delay  {*}$outside -max $shift_budget [get_ports scan_en]
+set_input_delay  {*}$outside -min 0.0           [get_ports scan_en]
+
 # ----------------------------------------------------------------------------
 # scan_ctrl_clk ports
 # ----------------------------------------------------------------------------
