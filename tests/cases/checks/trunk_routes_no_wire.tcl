# ============================================================================
# trunk_routes_no_wire.tcl -- top copy with one trunk branch unrouted
# ============================================================================

read_db build/ulbf_top/final.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match trunk_clk_half_east* [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    puts "wire of [$net getName] removed"
    odb::dbWire_destroy [$net getWire]
    write_db $::env(CASE_ODB)
    exit 0
  }
}
puts "no east clk_half trunk buffer"
exit 1
