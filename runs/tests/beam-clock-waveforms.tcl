# ============================================================================
# beam-clock-waveforms.tcl -- partition timing under one clock waveform
# ============================================================================

# Run as 'sta -no_init -no_splash -exit' from a checkout with CORNER (SS or
# FF), MODE (func or shift), SDC, BEAM_BUILD and OUT set. Not part of the
# flow.

set corner $::env(CORNER)
set mode   $::env(MODE)
set beam   $::env(BEAM_BUILD)
set out    $::env(OUT)

source flow/common/platform.tcl
suppress_msg 1111
suppress_msg 1212

foreach vt $kit_vts {
  foreach lib [kit_liberty $corner $vt] {
    read_liberty $lib
  }
}
read_verilog $beam/final.v
link_design ulbf_beam

# Shift is read as the flow's shift report reads it. OpenSTA passes no
# rising edge through a clock gate held open by its test enable, so the SDC
# is read with ideal clocks and the enable is released afterwards. The port
# budgets then count from the ideal clock, so only the register to register
# figures of shift are meaningful.
if {$mode eq "shift"} {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports test_mode]
} else {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
}
read_spef $beam/final.spef

file mkdir [file dirname $out]
set channel [open $out.txt w]

# ----------------------------------------------------------------------------
# Clock waveforms
# ----------------------------------------------------------------------------

foreach clock [all_clocks] {
  set edges {}
  foreach edge [$clock waveform] {
    lappend edges [format %.3f [expr {$edge * 1e12}]]
  }
  puts $channel [format "clock %-9s period %9.3f waveform %s" [get_name $clock] \
    [get_property $clock period] $edges]
}
puts $channel ""

# ----------------------------------------------------------------------------
# Cells on a falling edge
# ----------------------------------------------------------------------------

foreach clock [all_clocks] {
  set cells {}
  foreach cell [all_registers -fall_clock [get_name $clock]] {
    lappend cells [get_full_name $cell]:[get_property $cell ref_name]
  }
  puts $channel [format "falling %-9s %d %s" [get_name $clock] [llength $cells] [join $cells]]
}
foreach cell [get_cells -filter "ref_name =~ ICG*"] {
  set clocks {}
  foreach clock [get_property [get_pins [get_full_name $cell]/CLK] clocks] {
    lappend clocks [get_name $clock]
  }
  puts $channel [format "clock gate %-28s %-18s clocks %s" [get_full_name $cell] \
    [get_property $cell ref_name] $clocks]
}
puts $channel ""

# ----------------------------------------------------------------------------
# Worst setup and hold
# ----------------------------------------------------------------------------

set groups all
foreach clock [all_clocks] {
  lappend groups [get_name $clock]
}
puts $channel [format "%-6s %-6s %-10s %9s %9s" corner mode group setup hold]
foreach group $groups {
  set figures {}
  foreach side {max min} {
    if {$group eq "all"} {
      set worst [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
      set worst [lindex $worst 0]
    } else {
      set worst [find_timing_paths -path_delay $side -path_group $group -group_path_count 1]
    }
    lappend figures [expr {[llength $worst] ? [format %.1f [get_property $worst slack]] : "-"}]
  }
  puts $channel [format "%-6s %-6s %-10s %9s %9s" $corner $mode $group {*}$figures]
}
set figures {}
foreach side {max min} {
  set worst [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack \
    -from [all_registers -clock_pins] -to [all_registers -data_pins]]
  lappend figures [format %.1f [get_property [lindex $worst 0] slack]]
}
puts $channel [format "%-6s %-6s %-10s %9s %9s" $corner $mode registers {*}$figures]
puts $channel ""

# ----------------------------------------------------------------------------
# Pulse widths
# ----------------------------------------------------------------------------

sta::redirect_string_begin
report_check_types -min_pulse_width -digits 1
set text [sta::redirect_string_end]
puts $channel $text

# ----------------------------------------------------------------------------
# Paths through the lockup latches
# ----------------------------------------------------------------------------

set paths ""
foreach latch [all_registers -level_sensitive] {
  set name [get_full_name $latch]
  foreach side {max min} {
    sta::redirect_string_begin
    report_checks -to [get_pins $name/D] -path_delay $side -format full_clock_expanded -digits 1
    report_checks -from [get_cells $name] -path_delay $side -format full_clock_expanded -digits 1
    append paths [sta::redirect_string_end]
  }
}
puts $channel $paths
close $channel

# ----------------------------------------------------------------------------
# Slack of every endpoint
# ----------------------------------------------------------------------------

# One line for each endpoint and side, with the worst path's startpoint
# and clocks, so two waveforms can be compared endpoint by endpoint.
set channel [open $out.tsv w]
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    puts $channel [join [list $side \
      [get_full_name [get_property $path endpoint]] \
      [get_full_name [get_property $path startpoint]] \
      [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
      [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] \
      [format %.2f [get_property $path slack]]] \t]
  }
}
close $channel
