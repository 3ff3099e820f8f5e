# ============================================================================
# velella_tex_eco.toml    Sign-off configuration of the kit-update ECO
# ============================================================================

include = ["signoff/velella_tex_eco.limits.toml", "signoff/velella_tex.bumps.toml"]
design  = "design_eco.json"
patience = 4

# Mode shift drives both scan clocks on the same pins in phase, and with
# scan_en timed there its functional paths between them are timed too
related_clocks = [["clk", "ctrl_clk"], ["scan_clk", "scan_ctrl_clk"]]

# The layout folder can be set to the frozen design's to time it on the
# updated kit: -D layout=build/velella_tex
[vars]
layout = "build/velella_tex_eco"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

# The ECO also repairs the pending FIFO, so equivalence is held to the
# patched RTL synthesised as the frozen design was (make eco-synth)
[files]
synth = "build/velella_tex_eco/synth.v"
odb   = "$layout/final.odb"
gds   = "$layout/final.gds"

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

# The hand-off abstract, compared with the one that this run has just built.
# Its pins come from global placement and its obstructions cover every
# occupied layer whole, so it repeats wherever placement does. The timing
# models and the mode constraints are not listed: the detailed placer's
# mirroring after the tree's repair does not repeat exactly from run to run
# at a fixed thread count (runs R9a and R10, with the same inputs to that
# stage, read 592,459.3 and 592,459.9 um of half-perimeter wire length after
# it), so every later stage and each view of
# timing differ a little, and the constraints name the register nearest the
# mean clock arrival, which such a change moves (integration notes, section
# 7.6).
[[rebuilt]]
committed = "handoff/velella_tex_eco/velella_tex.lef"
built     = "build/velella_tex_eco/views/velella_tex.lef"

# ----------------------------------------------------------------------------
# Corners of the updated kit
# ----------------------------------------------------------------------------

# Liberty with the banned cells marked dont_use, and extraction rules with
# 12% more capacitance on M1 to M4, both written by flow/kit_update.py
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
# Frozen design
# ----------------------------------------------------------------------------

# Every start cell keeps its place, the macros among them. A replaced banned
# cell keeps its name and origin on the cell that drives its output. The ECO
# holds the frozen cells LOCKED through legalisation, and a frozen cell that
# its repair sizes up takes back its size where the new one does not fit at
# its origin, so no cell is excepted.
[frozen]
start  = "build/velella_tex/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/velella_tex_func.sdc"]

# The frozen shift constraints with the ECO's patch, which times scan_en
[[mode]]
name = "shift"
sdc  = ["build/velella_tex_eco/sdc/velella_tex_shift.sdc"]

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
