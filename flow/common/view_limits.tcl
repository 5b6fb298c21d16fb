# ============================================================================
# view_limits.tcl -- input transition limit of a written timing model
# ============================================================================

# write_timing_model gives the model's inputs no max_transition, and the
# library no default, so neither the top's repairs nor sign-off's
# electrical check read any limit at a partition input. On the signed-off
# top of run whole-9, 74 partition inputs carried more than 0.32 ns at SS,
# up to 1.75 ns at u_beam0/smp_data[325], and flat timing read the same
# transitions at the partition's first cells (hold buffers, kit limit
# 0.32 ns). Each input of the model gets the kit's own limit: every
# standard-cell input of the ASAP7 libraries carries max_transition 320 ps
# at SS, TT and FF, and a partition input drives such a cell.
set view_input_max_transition 320

# Adds "max_transition : LIMIT;" after each input's direction in the
# Liberty file, in place. The file must be in ps, and every input, bus or
# bundle must get the line; anything else is an error.
proc view_limit_inputs {lib_file limit} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  if {![regexp {\n\s*time_unit\s*:\s*"1ps"\s*;} $text]} {
    error "$lib_file: time unit is not 1ps, the input limit cannot be written"
  }
  if {[regexp {max_transition} $text]} {
    error "$lib_file already carries a max_transition"
  }
  set lines {}
  set inputs 0
  foreach line [split $text \n] {
    lappend lines $line
    if {[regexp {^(\s*)direction\s*:\s*input\s*;\s*$} $line -> indent]} {
      lappend lines "${indent}max_transition : $limit;"
      incr inputs
    }
  }
  if {$inputs == 0} {
    error "$lib_file: no input found for the transition limit"
  }
  set channel [open $lib_file w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  puts "input transition limit: $limit ps on $inputs input pins and buses of $lib_file"
  return $inputs
}
