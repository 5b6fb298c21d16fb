# ============================================================================
# view_lib.tcl -- ulbf_top timing model at one corner
# ============================================================================

source flow/ulbf_top/setup.tcl
source flow/common/view_limits.tcl

# The hold repairs' margin at the inputs timed from a mean clock arrival is
# defined globally by settings.tcl, where the SDC looks for it; this stage
# reads the SDC as sign-off does, without it.
unset -nocomplain ::flow_port_hold_margin

set corner $::env(VIEW_CORNER)

# One corner a session: with several loaded, the model gets the slow
# corner's clock-to-output at every corner.
read_db $build/final.odb
top_read_liberty [list $corner]
flow_set_rc

set ::clock_tree_built 1
flow_read_sdc $build/model.func.sdc

# ----------------------------------------------------------------------------
# Clock gate held open
# ----------------------------------------------------------------------------

# A tie holds ENA of the clk_fast gate at 1, and OpenSTA then keeps only the
# gate's arc conditioned on ENA, which the kit gives for the falling edge
# alone. A rising case value keeps the plain arc, as at the divided gates,
# so clk_fast reaches the registers behind it. The flow's own clock at that
# gate is not used, because the writer gives no arc against a clock defined
# inside the design.
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  foreach enable {ENA SE} {
    set pin [get_pins [get_full_name $gate]/$enable]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      set_case_analysis rising $pin
      puts "clock gate held open: [get_full_name $pin] timed as rising"
    }
  }
}

read_spef $build/final.spef

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

# The model takes its place in the views only once its arcs are checked,
# so a failed run leaves no file that make would take as up to date.
file mkdir $build/views
set lib_file $build/views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file.new

# ----------------------------------------------------------------------------
# Arcs at every functional port
# ----------------------------------------------------------------------------

set channel [open $lib_file.new]
set with_arc {}
set pin_name ""
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin_name]} {
    continue
  }
  if {[regexp {^\s*related_pin\s*:\s*"clk_fast"} $line]} {
    dict set with_arc $pin_name 1
  }
}
close $channel

# Every output needs an arc, and every input that has a load and is not
# held by the mode. scan_clk reaches only the test clock mux, which the
# functional mode sets to clk_fast.
set functional 0
set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in {clk_fast scan_clk}} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    if {[sta::pin_sim_logic_value [sta::find_pin $name]] in {0 1}} {
      continue
    }
  }
  incr functional
  if {![dict exists $with_arc $name]} {
    lappend missing $name
  }
}
puts "timing model $corner: $functional functional ports, [expr {$functional - [llength $missing]}] with arcs against clk_fast"
if {[llength $missing] > 0} {
  error "no arc against clk_fast at [llength $missing] ports: [lrange $missing 0 19]"
}
view_limit_inputs $lib_file.new $view_input_max_transition
file rename -force $lib_file.new $lib_file
