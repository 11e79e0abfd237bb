set db build/hub/floorplan.odb
source flow/sth_hub/setup.tcl

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# a buffer at every port that switches; the chain ports' buffers go to the band between their tile and the die edge
set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[string match clk_* $name] || $net eq "NULL"} continue
  if {[$bterm getSigType] in {POWER GROUND}} continue
  # The forwarded cluster clocks get a stronger buffer than their chain ports. The chain outputs meet hold against
  # the clock at the port by a few ps, and a clock buffer as slow as theirs takes that away.
  set cell [expr {[string match clus*_shift_clk $name] ? "BUFx4_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell -buffer_name port_buffer -net_name port_net
  } else {
    insert_buffer -load_pins [get_ports $name] -buffer_cell $cell -buffer_name port_buffer -net_name port_net
  }
  incr buffered
}
set_dont_touch [get_cells port_buffer*]
puts "port buffers: $buffered"

# Each chain port buffer stands in the band straight between its die pin and its tile pin, which share an x, and
# its two nets are kept from repairs.
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set die [$block getDieArea]
set core [$block getCoreArea]
set chain_buffers {}
foreach bterm [$block getBTerms] {
  if {![string match clus* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set north [expr {[$pin yMin] > ([$die yMin] + [$die yMax]) / 2}]
  set y [expr {$north ? [$core yMax] - 2 * $row_height : [$core yMin] + $row_height}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match port_buffer* [$inst getName]]} continue
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    lappend chain_buffers [$inst getName]
  }
}
if {[llength $chain_buffers] != [llength [get_ports clus*]]} {
  error "placed [llength $chain_buffers] chain port buffers for [llength [get_ports clus*]] chain ports"
}
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $chain_buffers]]]

# the kit cells that the RTL places for the shift clock and the test phases carry the generated clocks
set_dont_touch [get_cells -hierarchical *.u_cell]

# first placement, by which the chains are ordered
global_placement -timing_driven -density 0.60
write_db $build/global.odb

# The placer leaves a port buffer between its pin and its loads, up to 100 um from the pin, which a BUFx2 cannot
# drive at the limit's slew, so every other port's buffer goes to the core's edge beside its pin.
foreach bterm [$block getBTerms] {
  if {[string match clus* [$bterm getName]] || [$bterm getNet] eq "NULL" || [[$bterm getNet] isSpecial]} continue
  set pin [$bterm getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match port_buffer* [$inst getName]]} continue
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
    $inst setLocation $x $y
  }
}

source flow/sth_hub/scan_chains.tcl

# The divider's flops drive the shift clock's root, whose net the repairs leave alone, so the scan input that
# follows each of them is taken off that net by a buffer, behind which hold repair can add delay.
foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins u_shift_div.count*/QN]] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ne "SI"} continue
  insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R -buffer_name scan_divider_buffer \
    -net_name scan_divider_net
  puts "scan input off the divider's net: [get_full_name $pin]"
}
detailed_placement

# how far each chain port buffer lies from the x of its ports
set farthest 0
foreach name $chain_buffers {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach bterm [$net getBTerms] {
      set pin [$bterm getBBox]
      set offset [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2)}]
      set farthest [expr {max($farthest, $offset)}]
    }
  }
}
puts [format "chain port buffers: %d, at most %.2f um from their port's x" [llength $chain_buffers] \
  [expr {$farthest / double($unit)}]]

# repairs at the slow corner on placed wires; scan_en and test_mode get their trees here
estimate_parasitics -placement
repair_design_all_ports
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

report_design_area
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_failing_paths $build/place_failing.json

# stream clock alone, and the tile-to-tile hops through the spine
set worst [get_property [lindex [find_timing_paths -path_delay max -path_group clk_strm] 0] slack]
set total 0.0
foreach path [find_timing_paths -path_delay max -path_group clk_strm -group_path_count 100000 -slack_max 0.0] {
  set total [expr {$total + [get_property $path slack]}]
}
puts [format "clk_strm: worst slack %.1f ps, total negative slack %.1f ps" $worst $total]
report_checks -path_delay max -path_group clk_strm -format full_clock_expanded -digits 1
foreach {from to} {0 1 1 2 2 3 4 5 5 6 6 7} {
  report_checks -path_delay max -through [get_pins u_tile$from/strm_out_*] -through [get_pins u_tile$to/strm_in_*] \
    -format end -digits 1
}
report_checks -path_delay max -through [get_pins u_tile3/strm_out_*] -to [get_cells u_station.*] -format end -digits 1
report_checks -path_delay max -from [get_cells u_station.*] -through [get_pins u_tile4/strm_in_*] -format end -digits 1

# cell area in the west column and in the spine, over the rows there
set core [$block getCoreArea]
set column_east [$core xMax]
set spine_low [$core yMin]
set spine_high [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set column_east [expr {min($column_east, [$box xMin])}]
  if {[$box yMin] > [$core yMin]} {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  } else {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  }
}
set area [dict create column 0.0 spine 0.0]
set rows [dict create column 0.0 spine 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set column_part [expr {min([$box xMax], $column_east) - [$box xMin]}]
  dict set rows column [expr {[dict get $rows column] + max(0, $column_part) * [$box dy]}]
  dict set rows spine [expr {[dict get $rows spine] + max(0, [$box xMax] - max([$box xMin], $column_east)) * [$box dy]}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set part [expr {[$box xMin] < $column_east ? "column" : "spine"}]
  dict set area $part [expr {[dict get $area $part] + [$master getWidth] * [$master getHeight]}]
}
foreach part {column spine} {
  puts [format "utilization of the %s: %.1f%% (%.1f um2 of cells and taps in %.1f um2 of rows)" $part \
    [expr {100.0 * [dict get $area $part] / [dict get $rows $part]}] \
    [expr {[dict get $area $part] / $unit / $unit}] [expr {[dict get $rows $part] / $unit / $unit}]]
}

write_db $build/place.odb
write_def $build/place.def
write_verilog -remove_cells {TAPCELL*} $build/place.v
