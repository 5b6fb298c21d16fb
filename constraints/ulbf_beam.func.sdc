# ============================================================================
# ulbf_beam.func.sdc -- beam partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The three clocks reach the partition with aligned rising edges. The
# partition's own clock gates pass them on unchanged.
#
# The top's gates pass one clk_fast pulse in two or in four, so clk_half
# and clk_smp are high for half a clk_fast period, as the top's generated
# clocks give them. The clk_smp lockup latch opens on that falling edge.
create_clock -name clk_fast -period 813.802  -waveform {0 406.901} [get_ports clk_fast]
create_clock -name clk_half -period 1627.604 -waveform {0 406.901} [get_ports clk_half]
create_clock -name clk_smp  -period 3255.208 -waveform {0 406.901} [get_ports clk_smp]

set_clock_uncertainty -setup 24 [get_clocks clk_fast]
set_clock_uncertainty -setup 49 [get_clocks clk_half]
set_clock_uncertainty -setup 98 [get_clocks clk_smp]
set_clock_uncertainty -hold  10 [get_clocks {clk_fast clk_half clk_smp}]

# The top brings the three clocks to these pins within 15 ps of one another
# at every corner, and its branches past their common point add up to 20 ps
# of on-chip variation between them. Every crossing between the three clocks
# carries that 35 ps on top of its own uncertainty, since the partition's
# registers see it at the top and not here.
set_clock_uncertainty -from clk_smp  -to clk_fast -setup 59
set_clock_uncertainty -from clk_half -to clk_fast -setup 59
set_clock_uncertainty -from clk_fast -to clk_half -setup 84
set_clock_uncertainty -from clk_smp  -to clk_half -setup 84
set_clock_uncertainty -from clk_fast -to clk_smp  -setup 133
set_clock_uncertainty -from clk_half -to clk_smp  -setup 133
set_clock_uncertainty -from clk_smp  -to clk_fast -hold  45
set_clock_uncertainty -from clk_half -to clk_fast -hold  45
set_clock_uncertainty -from clk_fast -to clk_half -hold  45
set_clock_uncertainty -from clk_smp  -to clk_half -hold  45
set_clock_uncertainty -from clk_fast -to clk_smp  -hold  45
set_clock_uncertainty -from clk_half -to clk_smp  -hold  45

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk_fast clk_half clk_smp}]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional operation: scan enable and the clock gates' test enable are low.
# Shift paths are timed in the shift mode's own constraints.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Clock enable and resets
# ----------------------------------------------------------------------------

# run and the three resets meet at the clock gates' enable, which every
# clk_fast edge samples, so they share the tightest budget.
set fast [at_mean_arrival clk_fast]
set half [at_mean_arrival clk_half]
set smp  [at_mean_arrival clk_smp]

set_input_delay {*}$fast -max 300 [get_ports rst_fast_n]
set_input_delay {*}$fast -min 0   [get_ports rst_fast_n]
set_input_delay {*}$half -max 300 [get_ports rst_half_n]
set_input_delay {*}$half -min 0   [get_ports rst_half_n]
set_input_delay {*}$smp  -max 300 [get_ports {rst_smp_n run}]
set_input_delay {*}$smp  -min 0   [get_ports {rst_smp_n run}]

# ----------------------------------------------------------------------------
# Samples and beam out (clk_smp)
# ----------------------------------------------------------------------------

set_input_delay  {*}$smp -max 600 [get_ports smp_*]
set_input_delay  {*}$smp -min 0   [get_ports smp_*]
set_output_delay {*}$smp -max 600 [get_ports out_*]
set_output_delay {*}$smp -min 0   [get_ports out_*]

# ----------------------------------------------------------------------------
# Weight bus, settings and status (clk_half)
# ----------------------------------------------------------------------------

set_input_delay  {*}$half -max 400 [get_ports {wt_* cfg_*}]
set_input_delay  {*}$half -min 0   [get_ports {wt_* cfg_*}]
set_output_delay {*}$half -max 400 [get_ports stat_*]
set_output_delay {*}$half -min 0   [get_ports stat_*]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set_input_delay  {*}$fast -max 300 [get_ports scan_in*]
set_input_delay  {*}$fast -min 0   [get_ports scan_in*]
set_output_delay {*}$fast -max 300 [get_ports scan_out*]
set_output_delay {*}$fast -min 0   [get_ports scan_out*]
