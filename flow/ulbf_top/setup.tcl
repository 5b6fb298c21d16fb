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
proc top_read_liberty {} {
  flow_read_liberty
  foreach corner $::flow_corners {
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
    lassign [dict get $::flow_clock_uncertainty [get_name [lindex $primary 0]]] setup hold
    set_clock_uncertainty -setup $setup [get_clocks $clock_name]
    set_clock_uncertainty -hold $hold [get_clocks $clock_name]
    puts "flow clock $clock_name at $name/GCLK"
  }
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------

proc top_open {odb} {
  read_db $odb
  top_read_liberty
  set_dont_use [join $::kit_dont_use]
  flow_read_sdc $::sdc_func
  top_clock_open_gates
  flow_set_rc
}
