set corner $::env(INSERTION_CORNER)
set mode $::env(INSERTION_MODE)
set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF)
set table $::env(INSERTION_TABLE)
set netlist $handoff/sth_hub/sth_hub.v
set parasitics $handoff/sth_hub/sth_hub.spef
set tile_view $handoff/sth_tile/sth_tile_$corner.lib

foreach file [list $netlist $parasitics $tile_view constraints/sth_hub.$mode.sdc] {
  if {![file isfile $file]} { error "clock insertion: $file is missing" }
}

# the kit's cells of the three thresholds at this corner, and the tile's view
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_liberty $tile_view

read_verilog $netlist
link_design sth_hub
read_spef $parasitics
set ::clock_tree_built 1
read_sdc constraints/sth_hub.$mode.sdc
set_propagated_clock [all_clocks]

# Each arrival is taken midway between early and late, as the port budgets take it.
proc middle {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# The top's rising-edge registers are the reference of the port budgets. The tiles and the clock gates are no
# sinks of the tree, and the divider's flops take their clock from the mux ahead of it, so all are left out.
proc register_pins {clock} {
  set found {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "sth_tile" || [string match u_shift_div* [get_full_name $cell]]} continue
    set clocked_out 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} { set clocked_out 1 }
    }
    if {!$clocked_out} { lappend found $pin }
  }
  return $found
}

proc spread {name times} {
  if {![llength $times]} { error "clock insertion: no sinks for $name" }
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list [llength $times] [format %.1f [lindex $sorted 0]] [format %.1f $mean] [format %.1f [lindex $sorted end]]
}

set rows {}
if {$mode eq "func"} {
  foreach clock {clk_strm clk_apb} {
    lappend rows [list $clock registers {*}[spread $clock [lmap pin [register_pins $clock] { middle $pin }]]]
    set tile_pins [get_pins [lmap index {0 1 2 3 4 5 6 7} { string cat u_tile$index/$clock }]]
    lappend rows [list $clock tile_pins {*}[spread $clock [lmap pin $tile_pins { middle $pin }]]]
  }
  set tile_pins [get_pins [lmap index {0 1 2 3 4 5 6 7} { string cat u_tile$index/clk_shift }]]
  lappend rows [list clk_shift tile_pins {*}[spread clk_shift [lmap pin $tile_pins { middle $pin }]]]
  set outputs [lmap index {0 1 2 3 4 5 6 7} { sta::get_port_pin [get_ports clus${index}_shift_clk] }]
  lappend rows [list clusN_shift_clk output {*}[spread clusN_shift_clk [lmap pin $outputs { middle $pin }]]]
} else {
  lappend rows [list test_ph0 registers {*}[spread test_ph0 [lmap pin [register_pins test_ph0] { middle $pin }]]]
  set tile_pins [get_pins [lmap index {0 1 2 3 4 5 6 7} { string cat u_tile$index/clk_scan }]]
  set phases [lmap index {0 1 2 3 4 5 6 7} { expr {[middle [lindex $tile_pins $index]] - 2500.0 * (($index + 1) % 4)} }]
  lappend rows [list clk_scan tile_pins {*}[spread clk_scan $phases]]
  set output [sta::get_port_pin [get_ports test_ph0_out]]
  lappend rows [list test_ph0_out output {*}[spread test_ph0_out [list [middle $output]]]]
}

set new [expr {![file exists $table] || [file size $table] == 0}]
set file [open $table a]
if {$new} {
  puts $file [join {corner mode clock sinks count min_ps mean_ps max_ps} \t]
}
foreach row $rows {
  puts "insertion $corner $mode [join $row { }]"
  puts $file [join [list $corner $mode {*}$row] \t]
}
close $file
