set build $::env(ECO_BUILD)
set db $build/final.odb
source flow/sth_tile/setup.tcl
set build $::env(ECO_BUILD)
source flow/sth_tile/scenes.tcl
source flow/sth_tile/reports.tcl
read_spef $build/final.spef
read_constraints

source flow/sth_tile/vt_swap.tcl

# the final database, DEF and netlist again; the wires, and so the parasitics, are those of the fill step
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/final.v
report_design_area
report_scenes
