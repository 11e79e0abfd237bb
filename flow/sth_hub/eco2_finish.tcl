# Release 1.4's hub after its routing: decap where the router's checker allows it, plain filler in the other gaps,
# and the final checks, as in release 1.3's base ECO.
set build $::env(ECO_BUILD)
set db $build/route.odb
set tile_views $::env(ECO_TILE_VIEWS)
source flow/sth_hub/setup.tcl
set build $::env(ECO_BUILD)
source flow/spares/spares.tcl
source flow/sth_hub/scenes.tcl
source flow/sth_hub/reports.tcl

spares_decap $build
source flow/eco/final.tcl

report_design_area
report_trees
report_port_registers
report_hops SS_func
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators
