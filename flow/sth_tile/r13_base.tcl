# Release 1.3's base ECO of the tile (doc/plan.rst, Spare cells and decap): release 1.2's final tile, with its
# threshold swaps, fill taken out; spare clusters placed with every release cell locked, their tie nets routed
# incrementally, decap where the router's checker allows it, and plain filler in the other gaps.
set db $::env(R13_START)
source flow/sth_tile/setup.tcl
set build $::env(R13_BUILD)
source flow/spares/spares.tcl
source flow/spares/reports.tcl

remove_fillers
# the frozen table's start: release 1.2's tile as it stands without fill
write_def $build/start.def

source flow/sth_tile/scenes.tcl
source flow/sth_tile/reports.tcl
read_spef $::env(R13_START_SPEF)
read_constraints
report_stream_ports before
report_trees

global_route -start_incremental
set fresh [spares_create $build/clusters.tsv]
puts "eco: [llength $fresh] spare cells in [llength [split [string trim [read [open $build/clusters.tsv]]] \n]] clusters"
spares_legalize $fresh
write_db $build/place.odb

# Only the tie nets are new; the spares are dont_touch and nothing else changed, so nothing is repaired.
global_route -end_incremental
detailed_route -output_drc $build/spares_route_drc.rpt -verbose 1
write_db $build/spares_route.odb

set decap [spares_decap $build]

source flow/eco/final.tcl
report_stream_ports after
report_design_area
report_trees
report_port_registers
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators
