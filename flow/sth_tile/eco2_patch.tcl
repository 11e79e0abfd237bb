# Release 1.4's tile (ECO 2): release 1.3's final tile with its fill and decap taken out, the changed cones copied
# in with every release cell and spare cell locked, the new cells placed, repaired and routed.
set db $::env(ECO_START)
source flow/sth_tile/setup.tcl
set build $::env(ECO_BUILD)

remove_fillers
# the frozen table's start: release 1.3's tile without fill
write_def $build/start.def

set prefix eco2_
set keep {spare_*}
source flow/eco/patch.tcl

source flow/sth_tile/eco_place_repair.tcl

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
