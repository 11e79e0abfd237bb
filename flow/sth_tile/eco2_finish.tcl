# Release 1.4's tile after its last repairs: decap where the router's checker allows it, plain filler in the other
# gaps, and the final checks, as in release 1.3's base ECO.
set build $::env(ECO_BUILD)
set db $build/eco.odb
source flow/sth_tile/setup.tcl
set build $::env(ECO_BUILD)
source flow/spares/spares.tcl
source flow/spares/reports.tcl
source flow/sth_tile/scenes.tcl
source flow/sth_tile/reports.tcl

spares_decap $build
source flow/eco/final.tcl

report_stream_ports after
report_design_area
report_trees
report_port_registers
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators
