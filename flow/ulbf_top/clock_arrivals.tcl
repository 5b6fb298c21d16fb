# ============================================================================
# clock_arrivals.tcl -- register clock arrivals of the flat top at one corner
# ============================================================================

# Run in sta from the project's root by the clock ECO stage (eco_clock.tcl).
# It reads the top's netlist and extraction as that stage gives them, with
# the partition's hand-off netlist and extraction for each of its four
# copies, and writes the latest rising arrival at every register and SRAM
# clock pin, in ps, one line a pin: clock, pin, arrival. One corner a
# session: with two loaded, the timer gives the divided clocks the slow
# corner's latency up to their gates at the fast one too.
#
#   ARRIVALS_CORNER     SS or FF
#   ARRIVALS_TOP_V      the top's netlist
#   ARRIVALS_TOP_SPEF   its extraction
#   ARRIVALS_BEAM_V     the partition's netlist
#   ARRIVALS_BEAM_SPEF  the partition's extraction at that corner
#   ARRIVALS_SDC        the top's functional constraints
#   ARRIVALS_OUT        the file written

source flow/common/platform.tcl
suppress_msg 1111
suppress_msg 1212

set corner $::env(ARRIVALS_CORNER)
foreach name {ARRIVALS_TOP_V ARRIVALS_TOP_SPEF ARRIVALS_BEAM_V ARRIVALS_BEAM_SPEF ARRIVALS_SDC} {
  if {![file exists $::env($name)]} {
    error "clock arrivals: no file $::env($name) ($name)"
  }
}

define_corners $corner
foreach vt $kit_vts {
  foreach lib [kit_liberty $corner $vt] {
    read_liberty -corner $corner $lib
  }
}
read_liberty -corner $corner $kit_dir/lib/NLDM/fakeram_256x64.lib
read_verilog $::env(ARRIVALS_TOP_V)
read_verilog $::env(ARRIVALS_BEAM_V)
link_design ulbf_top

set ::clock_tree_built 1
read_sdc $::env(ARRIVALS_SDC)

# The clk_fast gate's ENA is tied to 1, and with ENA constant the timer
# keeps only the gate's arc for the falling edge: a rising case value
# passes the rising edge, as at the divided gates.
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  foreach enable {ENA SE} {
    set pin [get_pins [get_full_name $gate]/$enable]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      set_case_analysis rising $pin
    }
  }
}

# The first file starts the corner's set of parasitics and the partition's
# copies are added to it by name; without the name each read replaced the
# set before it.
read_spef -corner $corner $::env(ARRIVALS_TOP_SPEF)
foreach beam {0 1 2 3} {
  read_spef -corner $corner -name $corner -path u_beam$beam $::env(ARRIVALS_BEAM_SPEF)
}

sta::worst_slack_cmd max
set channel [open $::env(ARRIVALS_OUT).new w]
set count 0
foreach pin [sta::all_registers -clock_pins] {
  set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  if {[string match DLL* $cell]} {
    continue
  }
  set latest [dict create]
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {![dict exists $latest $clock] || $time > [dict get $latest $clock]} {
      dict set latest $clock $time
    }
  }
  $paths finish
  dict for {clock time} $latest {
    puts $channel [format "%s %s %.2f" $clock [get_full_name $pin] $time]
    incr count
  }
}
close $channel
if {$count == 0} {
  error "clock arrivals: no register clock pin has a propagated arrival"
}
file rename -force $::env(ARRIVALS_OUT).new $::env(ARRIVALS_OUT)
puts "clock arrivals: $count register clock pins at $corner written to $::env(ARRIVALS_OUT)"
