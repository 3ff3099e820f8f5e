# ============================================================================
# synth.tcl    Yosys synthesis of velella_tex at the SS corner
# ============================================================================

yosys -import
source flow/settings.tcl

set rtl_files [split [string trim $::env(RTL_FILES)]]

# ----------------------------------------------------------------------------
# Read libraries and RTL
# ----------------------------------------------------------------------------

foreach lib [concat $liberty_slow $liberty_macro] {
    read_liberty -lib -overwrite $lib
}

set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design_name]
foreach macro $macro_masters {
    lappend slang_args --blackboxed-module $macro
}
if {$::env(DECODE_LANES) ne ""} {
    lappend slang_args -G DECODE_LANES=$::env(DECODE_LANES)
}
read_slang {*}$slang_args {*}$rtl_files

# Initial values come from the slang frontend only, and no flop has one
setattr -unset init
hierarchy -check -top $design_name

# ----------------------------------------------------------------------------
# Coarse synthesis with the units kept apart
# ----------------------------------------------------------------------------

setattr -mod -set keep_hierarchy 1 $design_name/c:* %M
foreach macro $macro_masters {
    setattr -set keep 1 t:$macro
}

synth -top $design_name -flatten -run :fine
synth -top $design_name -run fine: -noabc

chformal -remove
delete t:\$print
opt -purge

# ----------------------------------------------------------------------------
# Flops by name, then cells
# ----------------------------------------------------------------------------

splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $synth(flop_liberty) {*}$dont_use_args
opt

setundef -zero

set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $synth(abc_driver)"
puts $channel "set_load $synth(abc_load_ff)"
close $channel

set liberty_args {}
foreach lib $liberty_slow {
    lappend liberty_args -liberty $lib
}
set script_file $build_dir/abc.script
set channel [open $script_file w]
puts $channel [string map [list {{D}} "-D $synth(abc_delay_ps)"] [string trim $synth(abc_script)]]
close $channel

abc {*}$liberty_args {*}$dont_use_args -constr $constraint_file -script $script_file

splitnets
opt_clean -purge

# ----------------------------------------------------------------------------
# Cell counts by unit, then flatten
# ----------------------------------------------------------------------------

tee -q -o $build_dir/synth_units.json stat -json

setattr -mod -unset keep_hierarchy
flatten

# Kept wires without loads get tie buffers from insbuf in an order that
# changes from run to run, and the netlist with them (two of four runs
# differed). Mapping is done, so keep has served its purpose.
setattr -unset keep w:*
opt_clean -purge

hilomap -singleton -hicell {*}$synth(tie_high) -locell {*}$synth(tie_low)
insbuf -buf {*}$synth(buffer)

tee -o $build_dir/reports/synth_check.txt check
check -assert -mapped

tee -q -o $build_dir/synth_flat.json stat -json
set stat_args $liberty_args
foreach lib $liberty_macro {
    lappend stat_args -liberty $lib
}
tee -o $build_dir/reports/synth_stat.txt stat {*}$stat_args

write_verilog -noexpr -nohex -nodec $build_dir/synth.v
