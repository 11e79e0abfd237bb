# The last step of a layout ECO on the final tile: the threshold swaps of ECO 1 on any near miss of the final
# database, which change no wire.
set build $::env(ECO_BUILD)
set db $build/final.odb
source flow/sth_tile/setup.tcl
set build $::env(ECO_BUILD)
source flow/sth_tile/scenes.tcl
source flow/sth_tile/reports.tcl
source flow/spares/reports.tcl
read_spef $build/final.spef
read_constraints

source flow/sth_tile/vt_swap.tcl

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
report_stream_ports final
report_design_area
report_scenes
