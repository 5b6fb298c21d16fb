# ============================================================================
# ulbf_beam.shift.sdc -- beam partition, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# In shift the top selects scan_clk ahead of its dividers, whose test enables
# then pass every edge. All three clock pins carry that one clock with the
# pin's own duty cycle, so it is defined once on the three of them.
create_clock -name scan_clk -period 10000 [get_ports {clk_fast clk_half clk_smp}]

set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks scan_clk]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift: every flop takes its scan input and every partition clock gate is
# held open by its test enable.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates, drivers and loads
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Functional ports end on scan muxes held on the scan input, or are outputs
# that the top ignores while shifting, so they share the chains' budget.
set scan [at_mean_arrival scan_clk]
set_input_delay  {*}$scan -max 2500 [all_inputs -no_clocks]
set_input_delay  {*}$scan -min 0    [all_inputs -no_clocks]
set_output_delay {*}$scan -max 2500 [all_outputs]
set_output_delay {*}$scan -min 0    [all_outputs]
