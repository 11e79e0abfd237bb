set db build/tile/floorplan.odb
source flow/sth_tile/setup.tcl

# a buffer at every port that switches
# scan_en and test_mode are held by case analysis, which buffer_ports skips, so each gets its buffer here. The
# repairs alone left test_mode's clock muxes and bypasses 48 ps over the slew limit at sign-off, and the clock
# gates' test enables straight on scan_en.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
  insert_buffer -net [get_nets $port] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_port -net_name ${port}_port
}

# first placement, by which the chains are ordered
global_placement -timing_driven -density 0.60
write_db $build/global.odb

# the port registers that the floorplan set in chain order may now give way to repairs
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
}

# eight chains by location, each ended by a lockup latch
set chains 8
set scan_in scan_in
set scan_out scan_out
set chain_file $build/chains.tsv
set chain_end_avoid {*stage1*}
source flow/lib/scan_stitch.tcl
detailed_placement

# repairs at the slow corner on placed wires
estimate_parasitics -placement
repair_design_all_ports
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

# every endpoint constrained but the forwarded clock's own port
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
}
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
foreach line [split $report \n] {
  if {[string match "  *" $line] && [string trim $line] ni $sources} { lappend unconstrained [string trim $line] }
}
if {[llength $unconstrained]} { error "unconstrained endpoints: [lrange $unconstrained 0 9]" }

report_design_area
report_checks -path_delay max -group_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_failing_paths $build/place_failing.json

write_db $build/place.odb
write_def $build/place.def
write_verilog -remove_cells {TAPCELL*} $build/place.v
