# ============================================================================
# gds.tcl -- stream the final DEF to GDS with KLayout
# ============================================================================

source [file dirname [info script]]/platform.tcl

set design $::env(DESIGN)
set build  $::env(BUILD_DIR)

set arguments [list --def $build/final.def --top $design --tech $kit_klayout_tech \
  --out $build/final.gds]
foreach lef [concat [list $kit_tech_lef] $kit_cell_lefs] {
  lappend arguments --lef $lef
}
foreach gds $kit_cell_gds {
  lappend arguments --gds $gds
}

exec $::env(PYTHON) scripts/stream_gds.py {*}$arguments >@ stdout 2>@ stderr
