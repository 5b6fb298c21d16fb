# ============================================================================
# taps.tcl -- ulbf_top well taps and row end caps
# ============================================================================

source flow/ulbf_top/setup.tcl

read_db $build/pins.odb

tapcell \
  -distance $tap_distance \
  -tapcell_master $kit_tap_cell \
  -endcap_master $kit_tap_cell \
  -halo_width_x $floorplan_halo_x \
  -halo_width_y $floorplan_halo_y

global_connect

flow_save taps
