# ============================================================================
# pdn.tcl -- ulbf_beam rails, M5 straps and supply pins
# ============================================================================

source flow/common/openroad.tcl

read_db $build/pins.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# The straps are the partition's supply pins. Nothing is drawn above M5,
# which the top keeps for its own wiring and its via stacks down to them.
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_strap_layer

add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer $pdn_strap_layer -width $pdn_strap_width \
  -spacing $pdn_strap_spacing -pitch $pdn_strap_pitch -offset $pdn_strap_offset \
  -extend_to_core_ring

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $pdn_strap_layer]

pdngen

flow_save pdn
