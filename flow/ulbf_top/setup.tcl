# ============================================================================
# setup.tcl -- ulbf_top views, checkpoints and flow-only clocks
# ============================================================================

source flow/common/openroad.tcl

# ----------------------------------------------------------------------------
# Macro views
# ----------------------------------------------------------------------------

proc top_read_macro_lef {} {
  read_lef $::env(TOP_SRAM_LEF)
  read_lef $::env(TOP_BEAM_LEF)
}

# The SRAM has one view, which serves every corner.
proc top_read_liberty {{corners {}}} {
  if {$corners eq ""} {
    set corners $::flow_corners
  }
  flow_read_liberty $corners
  foreach corner $corners {
    read_liberty -corner $corner $::env(TOP_SRAM_LIB)
    read_liberty -corner $corner $::env(TOP_BEAM_LIB_$corner)
  }
}

# ----------------------------------------------------------------------------
# Clock gates held open
# ----------------------------------------------------------------------------

# OpenSTA passes no edge through an ICG whose ENA or SE is a constant 1 (the
# always-open clk_fast gate, and every gate in shift mode), so the flow would
# leave the registers behind it unclocked. Each such gate gets a generated
# clock of its own here, named after its output net, so that placement and
# repair see those paths. Sign-off times them through the gate from the SDC.
set top_flow_clocks {}
proc top_clock_open_gates {} {
  set primary {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      lappend primary $clock
    }
  }
  if {[llength $primary] != 1} {
    error "expected one clock at the pins, found [llength $primary]"
  }
  set source [get_property [lindex $primary 0] sources]

  set defined {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend defined [get_full_name $pin]
    }
  }

  foreach inst [get_cells -filter "ref_name =~ ICG*"] {
    set name   [get_full_name $inst]
    set output [get_pins $name/GCLK]
    if {[get_full_name $output] in $defined} {
      continue
    }
    set held 0
    foreach enable {ENA SE} {
      if {[sta::pin_sim_logic_value [get_pins $name/$enable]] eq "1"} {
        set held 1
      }
    }
    if {!$held} {
      continue
    }
    set clock_name [get_full_name [get_nets -of_objects $output]]
    create_generated_clock -name $clock_name -source $source -divide_by 1 $output
    lappend ::top_flow_clocks $clock_name
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [get_clocks $clock_name]
    }
    lassign [dict get $::flow_clock_uncertainty [get_name [lindex $primary 0]]] setup hold
    set_clock_uncertainty -setup $setup [get_clocks $clock_name]
    set_clock_uncertainty -hold $hold [get_clocks $clock_name]
    puts "flow clock $clock_name at $name/GCLK"
  }
}

# Latest rising arrival at a pin at one corner, in ps
proc top_rise_arrival {pin corner} {
  sta::worst_slack_cmd max
  set latest {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [split [$path tag]] 1] ne $corner} {
      continue
    }
    set arrival [expr {[$path arrival] * 1e12}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "no clock reaches [get_full_name $pin] at $corner"
  }
  return $latest
}

# A clock defined here starts at its gate's output, without the way from
# the clk_fast pin to the gate. Once the tree is built, that way is given to
# it as source latency: the arrival at the gate's clock pin plus the delay
# of an identical gate whose clock the SDC defines. The late value is the
# slow corner's and the early value the fast corner's, as the timer mixes
# them for the SDC's own generated clocks.
proc top_flow_clock_latency {corners} {
  set reference {}
  foreach clock [all_clocks] {
    set source [get_full_name [lindex [get_property $clock sources] 0]]
    if {[get_name $clock] ni $::top_flow_clocks && [string match */GCLK $source]} {
      set reference [string range $source 0 end-5]
    }
  }
  if {$reference eq ""} {
    error "no clock gate with an SDC clock to take the gate delay from"
  }
  foreach name $::top_flow_clocks {
    set clock [get_clocks $name]
    set gate [string range [get_full_name [lindex [get_property $clock sources] 0]] 0 end-5]
    set_clock_latency -source 0 $clock
    set latency {}
    foreach corner [list [lindex $corners 0] [lindex $corners end]] {
      set delay [expr {[top_rise_arrival [sta::find_pin $reference/GCLK] $corner]
                       - [top_rise_arrival [sta::find_pin $reference/CLK] $corner]}]
      lappend latency [expr {[top_rise_arrival [sta::find_pin $gate/CLK] $corner] + $delay}]
    }
    set_clock_latency -source -late  [lindex $latency 0] $clock
    set_clock_latency -source -early [lindex $latency 1] $clock
    puts [format "flow clock %s source latency %.1f ps late, %.1f ps early" $name {*}$latency]
  }
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------

proc top_open {odb {corners {}}} {
  read_db $odb
  top_read_liberty $corners
  set_dont_use [join $::kit_dont_use]
  flow_read_sdc $::sdc_func
  top_clock_open_gates
  flow_set_rc
}
