# ============================================================================
# ulbf_top.func.sdc -- ulbf_top functional mode constraints
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: test_mode low selects clk_fast at the test clock mux and
# leaves the clock gates to their enables.
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan_en low selects the functional data at every scan flop.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# clk_fast
# ----------------------------------------------------------------------------

create_clock -name clk_fast -period 813.802 [get_ports clk_fast]
set_clock_uncertainty -setup 24 [get_clocks clk_fast]
set_clock_uncertainty -hold  10 [get_clocks clk_fast]

# ----------------------------------------------------------------------------
# clk_half and clk_smp
# ----------------------------------------------------------------------------

# clk_half is the output of its clock gate, which passes one clk_fast pulse
# in two. The edges follow the pulse: high for half a clk_fast cycle.
create_generated_clock -name clk_half -source [get_ports clk_fast] \
  -edges {1 2 5} [get_pins u_clock_gen.u_gate_half.u_icg/GCLK]
set_clock_uncertainty -setup 49 [get_clocks clk_half]
set_clock_uncertainty -hold  10 [get_clocks clk_half]

# clk_smp is the output of its clock gate, which passes one clk_fast pulse
# in four. Its rising edges fall on clk_half rising edges.
create_generated_clock -name clk_smp -source [get_ports clk_fast] \
  -edges {1 2 9} [get_pins u_clock_gen.u_gate_smp.u_icg/GCLK]
set_clock_uncertainty -setup 98 [get_clocks clk_smp]
set_clock_uncertainty -hold  10 [get_clocks clk_smp]

# Clocks propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so its delays carry 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5  [all_outputs]
set_load 10 [get_ports beam_*]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Antenna stream and strobes (clk_smp)
# ----------------------------------------------------------------------------

set smp_reference [at_mean_arrival clk_smp]

# The flow's hold repairs set ::flow_port_hold_margin (ps) and repair the
# inputs timed from a mean clock arrival with that much more hold, since
# the reference register moves between the flow's estimate, sign-off and
# flat timing (flow/ulbf_top/settings.tcl). Sign-off and the views read
# this file without it, at 0.
set port_hold_margin [expr {[info exists ::flow_port_hold_margin] ? $::flow_port_hold_margin : 0}]


set_input_delay {*}$smp_reference -max 1300 [get_ports ant_*]
set_input_delay {*}$smp_reference -min [expr {0 - $port_hold_margin}] [get_ports ant_*]

set_input_delay {*}$smp_reference -max 1140 [get_ports ctl_*]
set_input_delay {*}$smp_reference -min 0    [get_ports ctl_*]

# ----------------------------------------------------------------------------
# Beam stream (clk_smp)
# ----------------------------------------------------------------------------

set_output_delay {*}$smp_reference -max 1630 [get_ports beam_*]
set_output_delay {*}$smp_reference -min 0    [get_ports beam_*]

# ----------------------------------------------------------------------------
# Host port (clk_half)
# ----------------------------------------------------------------------------

set half_reference [at_mean_arrival clk_half]
set host_inputs  [get_ports -filter "direction == input && name != s_axil_aresetn" s_axil_*]
set host_outputs [get_ports -filter "direction == output" s_axil_*]

set_input_delay  {*}$half_reference -max 730 $host_inputs
set_input_delay  {*}$half_reference -min 0   $host_inputs
set_output_delay {*}$half_reference -max 730 $host_outputs
set_output_delay {*}$half_reference -min 0   $host_outputs

# ----------------------------------------------------------------------------
# Phase reference (clk_fast)
# ----------------------------------------------------------------------------

set fast_reference [at_mean_arrival clk_fast]
set_input_delay {*}$fast_reference -max 350 [get_ports sysref]
set_input_delay {*}$fast_reference -min 0   [get_ports sysref]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and s_axil_aresetn are asynchronous and reach only reset
# synchronizers. The bound keeps every synchronizer within one clk_fast cycle
# of the others, so no domain sees the release a cycle apart from its sources.
set_max_delay -ignore_clock_latency 813.802 -from [get_ports {rst_n s_axil_aresetn}]

# Asynchronous inputs have no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_n s_axil_aresetn}]

# ----------------------------------------------------------------------------
# Scan ports (clk_fast)
# ----------------------------------------------------------------------------

# In functional operation the scan inputs are held low, like scan_en.
set_case_analysis 0 [get_ports scan_in*]

# The last flop of a chain drives its scan_out in every mode, so each bit is
# timed as an output. clk_fast has an edge wherever a divided clock has one,
# and the budget is the one the partitions give their own scan ports.
set_output_delay {*}$fast_reference -max 300 [get_ports scan_out*]
set_output_delay {*}$fast_reference -min 0   [get_ports scan_out*]
