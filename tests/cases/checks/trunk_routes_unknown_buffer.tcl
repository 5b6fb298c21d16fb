# ============================================================================
# trunk_routes_unknown_buffer.tcl -- top copy with one trunk buffer renamed
# ============================================================================

read_db build/ulbf_top/final.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match trunk_clk_smp_west* [$inst getName]]} {
    puts "[$inst getName] renamed clock_repeater_case"
    $inst rename clock_repeater_case
    write_db $::env(CASE_ODB)
    exit 0
  }
}
puts "no west clk_smp trunk buffer"
exit 1
