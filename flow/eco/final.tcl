# final checks
drt::check_drc -output_file $build/final_drc.rpt
check_antennas -report_file $build/final_antenna.rpt
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} { error "supply $net is not in one piece" }
}

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
spares_write_list $build/spares.tsv

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
read_constraints
