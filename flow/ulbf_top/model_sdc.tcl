# ============================================================================
# model_sdc.tcl -- constraints for the top's timing model
# ============================================================================

# Usage: tclsh flow/ulbf_top/model_sdc.tcl FUNCTIONAL_SDC MODEL_SDC

lassign $argv source_file model_file

set channel [open $source_file]
set text [read $channel]
close $channel

# ----------------------------------------------------------------------------
# Whole commands
# ----------------------------------------------------------------------------

set commands {}
set command ""
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  set command [string trim $command]
  if {$command ne "" && ![string match #* $command]} {
    lappend commands $command
  }
  set command ""
}
if {[string trim $command] ne ""} {
  error "$source_file ends inside a command"
}

# ----------------------------------------------------------------------------
# Selection
# ----------------------------------------------------------------------------

# write_timing_model gives arcs only against clocks whose source is a port,
# so the divided clocks, defined at their gate outputs, would get none. They
# are dropped, and clk_fast then reaches their registers through the same
# gates.
#
# Port budgets and drivers are dropped as well, because the writer puts its
# own zero delay on each input and takes each output as an arrival, and a
# driver would be counted into every arc. The derates are dropped so that
# the whole model is nominal. The writer leaves them out of the setup and
# hold arcs whatever they are, and applies them to the output arcs in part.
set dropped_clocks    {}
set dropped_variables {}
set kept              {}
foreach command $commands {
  regexp {^\S+} $command verb
  switch -- $verb {
    set_units - set_case_analysis - create_clock -
    set_load - set_max_delay - set_min_delay - set_false_path -
    set_multicycle_path - set_propagated_clock - if {
      lappend kept $command
    }
    create_generated_clock {
      if {![regexp -- {-name\s+(\S+)} $command -> name]} {
        error "a generated clock without -name: $command"
      }
      lappend dropped_clocks $name
    }
    set_clock_uncertainty {
      if {![regexp {get_clocks\s+(\S+?)\]} $command -> name]} {
        error "an uncertainty without one named clock: $command"
      }
      if {$name ni $dropped_clocks} {
        lappend kept $command
      }
    }
    set {
      lappend dropped_variables [lindex [regexp -inline {^set\s+(\S+)} $command] 1]
    }
    set_driving_cell - set_input_delay - set_output_delay - set_timing_derate - source {}
    default {
      error "no rule for '$verb' in $source_file"
    }
  }
}

# A kept exception that names a divided clock, or uses a variable of the
# dropped lines, would change meaning or fail.
foreach command $kept {
  foreach name $dropped_clocks {
    if {[regexp "\\m$name\\M" $command]} {
      error "a kept command names the dropped clock $name: $command"
    }
  }
  foreach name $dropped_variables {
    if {[string first "\$$name" $command] >= 0 || [string first "\${$name}" $command] >= 0} {
      error "a kept command uses the dropped variable $name: $command"
    }
  }
}

# ----------------------------------------------------------------------------
# Model SDC
# ----------------------------------------------------------------------------

file mkdir [file dirname $model_file]
set channel [open $model_file w]
puts $channel "# Timing model constraints from $source_file, without the clocks"
puts $channel "# [join $dropped_clocks {, }], the port budgets, the port drivers and the derates"
puts $channel ""
foreach command $kept {
  puts $channel $command
}
close $channel
puts "$model_file: [llength $kept] commands kept, [join $dropped_clocks {, }] left to clk_fast"
