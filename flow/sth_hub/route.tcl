set db build/hub/clock.odb
source flow/sth_hub/setup.tcl
source flow/sth_hub/scenes.tcl
source flow/sth_hub/reports.tcl
estimate_parasitics -placement
read_constraints

# The tiles' spine pins are reached from the spine alone. The router otherwise takes some pins of the mirrored
# south row from inside the tile, through its obstructions, on the layers next to the pins' own.
set block [ord::get_db_block]
set band [expr {int(0.6 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set inner [expr {[$inst getOrient] eq "MX" ? [$box yMax] - $band : [$box yMin]}]
  foreach layer {M2 M3 M4 M6} {
    odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] [$box xMin] $inner [$box xMax] [expr {$inner + $band}]
  }
}

# global route
# The column's mouth into the spine, beside the west tiles, is the tightest place, and any room held back on a
# layer overflows it, so no layer is adjusted. The router lets a small overflow pass, so the run stops here on
# any that its report lists.
file delete -force $build/route_congestion.rpt
global_route -congestion_report_file $build/route_congestion.rpt -verbose
if {[file exists $build/route_congestion.rpt] && [file size $build/route_congestion.rpt] > 0} {
  error "global route ends with overflow: $build/route_congestion.rpt"
}

# repairs on the global routes
estimate_parasitics -global_routing
read_constraints
report_scenes
# The sign-off's own extraction was seen to read the spine's long wires up to 22 ps slower than this one, so setup
# keeps 30 ps in hand.
# Sign-off read the scan enable's long branches 16% over this extraction's slew, so slew keeps 25% in hand.
global_route -start_incremental
repair_design_all_ports -slew_margin 25 -cap_margin 10
repair_timing -setup -setup_margin 30
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
check_placement

# detailed route
detailed_route -output_drc $build/route_drc.rpt -verbose 1

# repairs on extracted wires
# The timer takes the extraction through a SPEF. Every changed net is routed again from what is left of its wires.
define_process_corner -ext_model_index 0 X
set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $build/route_first.spef
read_spef $build/route_first.spef
read_constraints
report_scenes
global_route -start_incremental
repair_design_all_ports -slew_margin 25 -cap_margin 10
repair_timing -setup -setup_margin 30
repair_timing -hold -hold_margin 2
detailed_placement
global_route -end_incremental
check_placement
detailed_route -output_drc $build/route_drc.rpt -verbose 1

write_db $build/route.odb
write_def $build/route.def

extract_parasitics -ext_model_file $rules
write_spef $build/route.spef
read_spef $build/route.spef
read_constraints

report_design_area
report_trees
report_port_registers
report_hops SS_func
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators
