# ============================================================================
# synth.tcl -- Yosys synthesis to ASAP7 cells
# ============================================================================

source [file dirname [info script]]/platform.tcl
source $::env(DESIGN_SETTINGS)

set design $::env(DESIGN)
set build  $::env(BUILD_DIR)
file mkdir $build/reports

# ----------------------------------------------------------------------------
# Kit cells and RTL
# ----------------------------------------------------------------------------

foreach vt $kit_vts {
  foreach lib [kit_liberty SS $vt] {
    yosys read_liberty -lib $lib
  }
}

set parameter_args {}
dict for {name value} $synth_parameters {
  lappend parameter_args -G $name=$value
}
yosys read_slang -D SYNTHESIS --ignore-assertions --top $design \
  {*}$parameter_args {*}$::env(RTL_FILES)
yosys hierarchy -check -top $design

# read_slang gives unpacked register arrays as memories. Left to synthesis,
# the memory passes widen some of them into words of several elements, and
# the flops then take names such as accumulator[1][200] that match no RTL
# element. The arrays that the settings name are mapped to registers first,
# one word per element, so each flop keeps its element's name
# (accumulator[c][b]). Other arrays keep the late mapping, whose names
# already match.
if {[llength $synth_register_arrays] > 0} {
  yosys proc
  yosys memory_collect
  yosys memory_map {*}$synth_register_arrays
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# The generic ABC pass and a full-adder cell map are left out, and adders
# take a Kogge-Stone carry tree, so that wide adders do not end up as carry
# chains.
yosys synth -top $design -flatten -noabc {*}$synth_generic_options
yosys opt_clean -purge

# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------

# Flops are named after the RTL register bits, so that equivalence and scan
# reports match them by name.
yosys splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# ----------------------------------------------------------------------------
# Flops and logic
# ----------------------------------------------------------------------------

set dont_use_args {}
foreach pattern $kit_dont_use {
  lappend dont_use_args -dont_use $pattern
}

yosys dfflibmap -liberty [lindex [kit_liberty SS LVT] end] {*}$dont_use_args
yosys opt
yosys setundef -zero

set liberty_args {}
foreach vt $synth_vts {
  foreach lib [kit_liberty SS $vt] {
    lappend liberty_args -liberty $lib
  }
}

# ABC's default script for Liberty rewrites the prefix adders for area into
# carry chains. The settings' script maps the structure as it stands, and
# sizing and buffering are left to the placement stages, which see wires.
yosys abc -script $synth_abc_script {*}$liberty_args {*}$dont_use_args

# ----------------------------------------------------------------------------
# Clean-up and netlist
# ----------------------------------------------------------------------------

yosys opt_clean -purge
yosys hilomap -singleton \
  -hicell {*}$kit_tie_high \
  -locell {*}$kit_tie_low
yosys insbuf -buf {*}$kit_buffer
yosys splitnets
yosys opt_clean -purge

yosys tee -o $build/reports/synth_check.txt check -mapped -assert
yosys tee -o $build/reports/synth_stat.txt stat {*}$liberty_args

yosys write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
