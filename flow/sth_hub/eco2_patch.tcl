# Release 1.4's hub (ECO 2): release 1.3's final hub with its fill and decap taken out and release 1.4's tile
# views, the hand-written patch applied with every release cell, spare cell and tile locked, the new cells placed,
# repaired and routed.
set db $::env(ECO_START)
set tile_views $::env(ECO_TILE_VIEWS)
source flow/sth_hub/setup.tcl
set build $::env(ECO_BUILD)

remove_fillers
# the frozen table's start: release 1.3's hub without fill
write_def $build/start.def

set prefix eco2_
set keep {spare_*}
source flow/eco/patch.tcl

# repairs of the new paths alone, at placement, with every old cell untouched
source flow/sth_hub/scenes.tcl
source flow/sth_hub/reports.tcl
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]]} {
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
  }
}
estimate_parasitics -placement
read_constraints
repair_design
repair_timing -setup
repair_timing -hold -hold_margin -0.01
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]]} {
    $inst setDoNotTouch [dict exists $untouchable [$inst getName]]
    $inst setPlacementStatus [dict get $frozen [$inst getName]]
  }
}
global_connect
check_placement

write_db $build/place.odb
write_def $build/place.def

source flow/eco/route.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
read_constraints
report_design_area
report_scenes
