# ============================================================================
# ulbf_top.shift.sdc -- ulbf_top scan shift mode constraints
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: test_mode high selects scan_clk at the test clock mux and holds
# every clock gate open.
set_case_analysis 1 [get_ports test_mode]

# Shift mode: scan_en high selects the scan input at every scan flop.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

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
# Ports (scan_clk)
# ----------------------------------------------------------------------------

set scan_reference [at_mean_arrival scan_clk]

# The flow's hold repairs set ::flow_port_hold_margin (ps) and repair the
# inputs timed from a mean clock arrival with that much more hold, since
# the reference register moves between the flow's estimate, sign-off and
# flat timing (flow/ulbf_top/settings.tcl). Sign-off and the views read
# this file without it, at 0.
set port_hold_margin [expr {[info exists ::flow_port_hold_margin] ? $::flow_port_hold_margin : 0}]

set held_inputs {clk_fast scan_clk test_mode scan_en rst_n s_axil_aresetn}
set timed_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $held_inputs} {
    lappend timed_inputs $port
  }
}

set_input_delay  {*}$scan_reference -max 2000 $timed_inputs
set_input_delay  {*}$scan_reference -min [expr {0 - $port_hold_margin}] $timed_inputs
set_output_delay {*}$scan_reference -max 2000 [all_outputs]
set_output_delay {*}$scan_reference -min 0    [all_outputs]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and s_axil_aresetn are asynchronous and reach only reset
# synchronizers. The bound is the functional one, which shift meets easily.
set_max_delay -ignore_clock_latency 813.802 -from [get_ports {rst_n s_axil_aresetn}]

# Asynchronous inputs have no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_n s_axil_aresetn}]
