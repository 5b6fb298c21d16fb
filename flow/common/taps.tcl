# ============================================================================
# taps.tcl -- well taps and row end caps
# ============================================================================

source flow/common/openroad.tcl

read_db $build/pdn.odb

tapcell \
  -distance $tap_distance \
  -tapcell_master $kit_tap_cell \
  -endcap_master $kit_tap_cell

flow_save taps
