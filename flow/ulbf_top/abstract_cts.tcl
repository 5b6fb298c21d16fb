# ============================================================================
# abstract_cts.tcl -- clock trees in a copy of the placed partition
# ============================================================================

source flow/common/platform.tcl

# The placed partition has no clock tree yet, so its timing view would carry
# the delay of unbuffered clock nets (over 2 ns). A plain tree in this copy
# gives the view an insertion delay close to the one that the partition's
# own tree will have. The copy serves the view and nothing else.
read_db $::env(TOP_BEAM_ODB)
define_corners SS
foreach vt $kit_vts {
  foreach lib [kit_liberty SS $vt] {
    read_liberty -corner SS $lib
  }
}
read_sdc $::env(TOP_BEAM_SDC)

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [join $kit_dont_use]

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none
detailed_placement

write_db $::env(TOP_BEAM_CTS_ODB)
