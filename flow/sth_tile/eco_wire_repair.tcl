set build $::env(ECO_BUILD)
set db $build/route.odb
source flow/sth_tile/setup.tcl
set build $::env(ECO_BUILD)
source flow/sth_tile/scenes.tcl
source flow/sth_tile/reports.tcl
read_spef $build/route.spef
read_constraints

# The last repairs, on extracted wires, change only the cells that the patch brought. The release's cells keep
# their sizes and places, so its own near misses stay as it signed them off.
set block [ord::get_db_block]
set start [dict create]
foreach name [split [string trim [read [open $::env(ECO_START_CELLS)]]] \n] {
  dict set start $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} continue
  lappend locked [list $inst [$inst getPlacementStatus] [$inst isDoNotTouch]]
  $inst setDoNotTouch 1
  $inst setPlacementStatus LOCKED
}

global_route -start_incremental
# the apb inputs against the hub's shift-mode budget, as at placement
foreach scene {SS_shift FF_shift} {
  set_mode $scene
  set_input_delay {*}[at_mean_arrival clk_scan] -max 9200 [get_ports -filter "direction == input" apb_*]
}
repair_timing -setup
# a margin just under zero keeps the repair from padding every narrow hold path of the release
repair_timing -hold -hold_margin -0.01
detailed_placement
foreach entry $locked {
  lassign $entry inst status untouchable
  $inst setPlacementStatus $status
  $inst setDoNotTouch $untouchable
}
global_connect
check_placement
global_route -end_incremental
detailed_route -output_drc $build/eco_drc.rpt -verbose 1

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_spef $build/eco.spef
read_constraints

write_db $build/eco.odb
write_def $build/eco.def
report_design_area
report_scenes
