# ============================================================================
# platform.tcl -- ASAP7 views, corners and cell choices
# ============================================================================

set kit_dir  $::env(FLOW_HOME)/platforms/asap7
set kit_site asap7sc7p5t

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs [list \
  $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set kit_cell_gds [list \
  $kit_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $kit_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  $kit_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set kit_klayout_tech     $kit_dir/KLayout/asap7.lyt
set kit_extraction_rules $kit_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Liberty by corner and threshold
# ----------------------------------------------------------------------------

# Corner names follow the Liberty files: SS is 0.63 V and 100 C, FF 0.77 V
# and 0 C, TT 0.7 V and 25 C.
set kit_corners {SS FF TT}
set kit_vts     {LVT RVT SLVT}

proc kit_liberty {corner vt} {
  set dir $::kit_dir/lib/NLDM
  return [list \
    $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------

# LVT is the primary threshold: flops, clock cells, ties, taps and port
# buffers come from it.
set kit_tap_cell     TAPCELL_ASAP7_75t_L
set kit_tie_high     {TIEHIx1_ASAP7_75t_L H}
set kit_tie_low      {TIELOx1_ASAP7_75t_L L}
set kit_buffer       {BUFx2_ASAP7_75t_L A Y}
set kit_port_buffer  BUFx4_ASAP7_75t_L

# Fill matches the threshold implant of its neighbours, so every flavour
# has its own.
set kit_fill_cells {}
foreach flavour {L R SL} {
  lappend kit_fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# DFFHQx4 has no scan twin, and scan flops come in by the swap after the
# floorplan. Drives below x1 (names with xp) are left out to ease routing.
set kit_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7*
  SDF*
  ICG*
  DFFASRHQN*
}

# Hold delay cells, left out above with the other xp cells. Hold repair
# takes them in, since one of them gives the delay of three BUFx2.
set kit_hold_cells {
  HB1xp67_ASAP7*
  HB2xp67_ASAP7*
  HB3xp67_ASAP7*
  HB4xp67_ASAP7*
}

# Scan twins of the flops that synthesis maps to
set kit_scan_swap {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
