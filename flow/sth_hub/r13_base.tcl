# Release 1.3's base ECO of the hub (doc/plan.rst, Spare cells and decap): release 1.2's routed hub before fill,
# with release 1.3's tile views; spare clusters placed with every other cell and the tiles locked, their tie
# nets routed incrementally, decap where the router's checker allows it, and plain filler in the other gaps.
set db $::env(R13_START)
set tile_views $::env(R13_TILE_VIEWS)
source flow/sth_hub/setup.tcl
set build $::env(R13_BUILD)
source flow/spares/spares.tcl

source flow/sth_hub/scenes.tcl
source flow/sth_hub/reports.tcl
read_spef $::env(R13_START_SPEF)
read_constraints
puts "before the base ECO"
report_scenes

global_route -start_incremental
set fresh [spares_create $build/clusters.tsv]
puts "eco: [llength $fresh] spare cells in [llength [split [string trim [read [open $build/clusters.tsv]]] \n]] clusters"
spares_legalize $fresh
write_db $build/spares_place.odb

# Only the tie nets are new; the spares are dont_touch and nothing else changed, so nothing is repaired.
global_route -end_incremental
detailed_route -output_drc $build/spares_route_drc.rpt -verbose 1
write_db $build/spares_route.odb

spares_decap $build

source flow/eco/final.tcl
puts "after the base ECO"
report_design_area
report_trees
report_port_registers
report_hops SS_func
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators
