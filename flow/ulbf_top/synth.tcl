# ============================================================================
# synth.tcl -- ulbf_top synthesis with the partitions as black boxes
# ============================================================================

source flow/common/platform.tcl

set build $::env(BUILD_DIR)
file mkdir $build/reports

# ----------------------------------------------------------------------------
# Kit cells, SRAM and RTL
# ----------------------------------------------------------------------------

foreach vt $kit_vts {
  foreach lib [kit_liberty SS $vt] {
    yosys read_liberty -lib $lib
  }
}
yosys read_liberty -lib $::env(TOP_SRAM_LIB)

# The partition is hardened on its own, so the top keeps only its ports.
yosys read_slang -D SYNTHESIS --ignore-assertions --top ulbf_top \
  --blackboxed-module ulbf_beam --blackboxed-module fakeram_256x64 \
  {*}$::env(TOP_RTL)
yosys hierarchy -check -top ulbf_top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Each partition's run and reset registers are copies of the top's own,
# so that each copy can stand beside its partition. Synthesis would merge
# the equal registers into one.
yosys proc
yosys select -assert-count 16 {t:$dff} {n:$driver$u_beam*_drive.*} %i
yosys setattr -set keep 1 {t:$dff} {n:$driver$u_beam*_drive.*} %i
yosys select -assert-count 3 {t:$dff} {n:$driver$u_reset_seq.rst_*} {n:$driver$u_run_ctrl.run} %u %i
yosys setattr -set keep 1 {t:$dff} {n:$driver$u_reset_seq.rst_*} {n:$driver$u_run_ctrl.run} %u %i

yosys synth -top ulbf_top -flatten -noabc
yosys opt_clean -purge

# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------

yosys splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# ----------------------------------------------------------------------------
# Flops and logic
# ----------------------------------------------------------------------------

# The reset synchronizers are the top's only asynchronous flops, so the
# asynchronous flop stays available here.
set dont_use_args {}
foreach pattern $kit_dont_use {
  if {$pattern ne "DFFASRHQN*"} {
    lappend dont_use_args -dont_use $pattern
  }
}

yosys dfflibmap -liberty [lindex [kit_liberty SS LVT] end] {*}$dont_use_args
yosys opt
yosys setundef -zero

set liberty_args {}
foreach lib [kit_liberty SS LVT] {
  lappend liberty_args -liberty $lib
}

set constraint_file $build/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $kit_port_buffer"
puts $channel "set_load 5.0"
close $channel

yosys abc -D $::env(TOP_ABC_DELAY) -constr $constraint_file \
  {*}$liberty_args {*}$dont_use_args

# ----------------------------------------------------------------------------
# Clean-up and netlist
# ----------------------------------------------------------------------------

yosys opt_clean -purge
yosys hilomap -singleton -hicell {*}$kit_tie_high -locell {*}$kit_tie_low
yosys insbuf -buf {*}$kit_buffer
yosys splitnets
yosys opt_clean -purge

# The partition is hardened with its default parameters, and the netlist
# readers of the back end take no parameters on a macro instance.
yosys setparam -unset WEIGHT_STAGES t:ulbf_beam

yosys tee -o $build/reports/synth_check.txt check -mapped -assert
yosys tee -o $build/reports/synth_stat.txt stat {*}$liberty_args \
  -liberty $::env(TOP_SRAM_LIB)

yosys write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
