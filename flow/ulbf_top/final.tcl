# ============================================================================
# final.tcl -- ulbf_top fill, final database and extraction
# ============================================================================

source flow/ulbf_top/setup.tcl

# The hold repairs' margin at the inputs timed from a mean clock arrival is
# defined globally by settings.tcl, where the SDC looks for it; this stage
# reads the SDC as sign-off does, without it.
unset -nocomplain ::flow_port_hold_margin

set ::clock_tree_built 1
top_open $build/eco_pins.odb $timing_corners

# Rising arrival at every clock pin of the top's own registers and at the
# partition and SRAM clock pins, by clock and corner, with the spread of
# the registers. report_clock_skew counts the macro pins among the sinks.
proc top_report_clock_pins {file corners} {
  set channel [open $file w]
  puts $channel [format "%-16s %-6s %8s %9s %9s %9s %9s  %s" clock corner registers \
    "min (ps)" "max (ps)" "spread" "mean" "macro pins (ps)"]
  foreach corner $corners {
    set registers [dict create]
    set macros    [dict create]
    foreach pin [sta::all_registers -clock_pins] {
      set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
      set vertex [lindex [$pin vertices] 0]
      set paths [$vertex path_iterator rise max]
      while {[$paths has_next]} {
        set path [$paths next]
        set fields [split [$path tag]]
        if {[lindex $fields 1] ne $corner} {
          continue
        }
        set kind [expr {[$master isBlock] ? "macros" : "registers"}]
        dict lappend $kind [lindex $fields 3] [expr {[$path arrival] * 1e12}]
      }
      $paths finish
    }
    dict for {clock values} $registers {
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set macro_range -
      if {[dict exists $macros $clock]} {
        set pins [dict get $macros $clock]
        set macro_range [format "%.1f .. %.1f" [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
      }
      puts $channel [format "%-16s %-6s %8d %9.1f %9.1f %9.1f %9.1f  %s" $clock $corner \
        [llength $values] $low $high [expr {$high - $low}] $mean $macro_range]
    }
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $kit_fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the database, so both are
# written ahead of it.
flow_save final
write_def $build/final.def
write_verilog -remove_cells [concat $kit_fill_cells [list $kit_tap_cell]] $build/final.v

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so one extraction serves every
# corner.
extract_parasitics -ext_model_file $kit_extraction_rules
write_spef $build/final.spef
foreach corner $timing_corners {
  read_spef -corner $corner $build/final.spef
}
top_flow_clock_latency $timing_corners

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

flow_report_timing $build/reports/final_timing.txt $timing_corners
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/reports/final_paths.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $build/reports/final_paths.txt
file delete $build/reports/final_skew.txt
foreach corner $timing_corners {
  report_clock_skew -scenes $corner -digits 1 >> $build/reports/final_skew.txt
}
flow_report_cells $build/reports/final_cells.txt
top_report_clock_pins $build/reports/final_clock_pins.txt $timing_corners
