set db build/tile/eco.odb
source flow/sth_tile/setup.tcl
set build $::env(ECO_BUILD)

set prefix eco1_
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
