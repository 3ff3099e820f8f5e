# ============================================================================
# velella_tex_b.toml    Sign-off configuration of derivative B
# ============================================================================

include = ["signoff/velella_tex_b.limits.toml", "signoff/velella_tex_b.bumps.toml"]
design  = "design_b.json"
patience = 4

# Mode shift drives both scan clocks on the same pins in phase, and with
# scan_en timed there its functional paths between them are timed too
related_clocks = [["clk", "ctrl_clk"], ["scan_clk", "scan_ctrl_clk"]]

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

# B's layout ends with its last-path round (eco/b_last_paths.tcl), whose
# database, GDS and views are in a folder of their own
[files]
synth = "build/velella_tex_b/synth.v"
odb   = "build/velella_tex_b/paths/final.odb"
gds   = "build/velella_tex_b/paths/final.gds"

# ----------------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------------

# B's flow repeats, so every committed view must equal the one that this
# build writes (make VARIANT=b views), the timing models and constraints as
# well as the abstract
[[rebuilt]]
committed = "handoff/velella_tex_b/velella_tex.lef"
built     = "build/velella_tex_b/paths/views/velella_tex.lef"

[[rebuilt]]
committed = "handoff/velella_tex_b/velella_tex_slow.lib"
built     = "build/velella_tex_b/paths/views/velella_tex_slow.lib"

[[rebuilt]]
committed = "handoff/velella_tex_b/velella_tex_fast.lib"
built     = "build/velella_tex_b/paths/views/velella_tex_fast.lib"

[[rebuilt]]
committed = "handoff/velella_tex_b/velella_tex_func.sdc"
built     = "build/velella_tex_b/paths/views/velella_tex_func.sdc"

[[rebuilt]]
committed = "handoff/velella_tex_b/velella_tex_shift.sdc"
built     = "build/velella_tex_b/paths/views/velella_tex_shift.sdc"

# ----------------------------------------------------------------------------
# Corners of the updated kit
# ----------------------------------------------------------------------------

# B is built on the updated kit from synthesis on: Liberty with the banned
# cells marked dont_use, and extraction rules with 12% more capacitance on
# M1 to M4, both written by flow/kit_update.py
[[corner]]
name = "SS"
lib  = ["build/kit_eco/lib/asap7sc7p5t_*_SS_nldm_*.lib"]
rcx  = "build/kit_eco/rcx_patterns.rules"

[[corner]]
name = "TT"
lib  = ["build/kit_eco/lib/asap7sc7p5t_*_TT_nldm_*.lib"]
rcx  = "build/kit_eco/rcx_patterns.rules"

[[corner]]
name = "FF"
lib  = ["build/kit_eco/lib/asap7sc7p5t_*_FF_nldm_*.lib"]
rcx  = "build/kit_eco/rcx_patterns.rules"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/velella_tex_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/b/velella_tex_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the locked interfaces
# ----------------------------------------------------------------------------

[[timing.port]]
name       = "rst_n"
modes      = ["func"]
input_pct  = [0, 45]                # registered at the pin, timed with the shader port

[[timing.port]]
name       = "ctrl_rst_n"
modes      = ["func"]
input_pct  = [0, 40]                # registered at the pin, timed with the AXI4-Lite port

[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 40]                # scan shift at 100 MHz
output_pct = [0, 40]

# ----------------------------------------------------------------------------
# Macros and their behavioural models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_bresp", "axi_rresp"]
reason = "every register access completes, so both responses are always OKAY"

[[allow]]
what   = "constant_output"
names  = ["l2_rd_addr[0]", "l2_rd_addr[1]", "l2_rd_addr[2]", "l2_rd_addr[3]", "l2_rd_addr[4]", "l2_rd_addr[5]"]
reason = "reads are whole sectors or metadata lines, aligned to 64 bytes, so bits 5:0 are zero"

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are 32-bit words, and the byte offset within a word selects nothing"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"
