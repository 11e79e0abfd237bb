set db build/hub/place.odb
source flow/sth_hub/setup.tcl
source flow/sth_hub/trunks.tcl

set trunk_cell BUFx16f_ASAP7_75t_SL
set tap_cell BUFx8_ASAP7_75t_SL
set delay_cell BUFx4_ASAP7_75t_R
set trunk_step 130.0
set trunk_cells {}
set north_edge [microns [[[$block findInst u_tile0] getBBox] yMin]]
set spine_middle [expr {($north_edge + [microns [[[$block findInst u_tile7] getBBox] yMax]]) / 2}]
set_wire_rc -clock -layer M5

proc output_net {name} {
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
}

proc move_to {inst x y} {
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

# clock cells at the west end of the spine
# The muxes, the divider and its output cells are drawn to where the ports and the trunks meet, so that the
# divider's clock and clk_shift lose no time on the way.
set west [microns [[$block getCoreArea] xMin]]
set column_east [microns [[lindex [[$block findRegion west_column] getBoundaries] 0] xMax]]
move_to [$block findInst u_strm_clk_mux.u_mux] [expr {$column_east - 1.5}] [expr {$spine_middle + 1.08}]
move_to [$block findInst u_apb_clk_mux.u_mux] [expr {$column_east - 1.5}] [expr {$spine_middle + 2.16}]
set divider_flops [lmap name {count\[0\] count\[1\] shift_slot} { $block findInst u_shift_div.${name}\$_SDFF_PP0_ }]
set row 0
foreach flop $divider_flops {
  move_to $flop [expr {$west + 0.5}] [expr {$spine_middle - 0.27 * $row}]
  incr row
}
set shift_buffer [$block findInst u_shift_div.u_shift_buf.u_cell]
move_to $shift_buffer [expr {$column_east - 1.5}] [expr {$spine_middle - 1.08}]
set inverter [driver_of [[$shift_buffer findITerm A] getNet]]
move_to $inverter [expr {$west + 3.0}] [expr {$spine_middle - 1.08}]

# The flop and the inverter ahead of the divider's buffer carry clk_shift, so they get the sizes of clock cells
# and keep them through the repairs.
set divider_flop [driver_of [[$inverter findITerm A] getNet]]
$divider_flop swapMaster [[ord::get_db] findMaster SDFHx4_ASAP7_75t_R]
$inverter swapMaster [[ord::get_db] findMaster INVx4_ASAP7_75t_R]

# The stream reset leaves its synchronizer a clock-to-output after the top's deep tree and is due at the early
# divider within the same period, so it has a fifth of a period. The synchronizer's second stage, its bypass mux
# and the cells between them stand beside the divider in the sizes of a clock path, and the divider's gates take
# the reset straight from the mux, ahead of the buffer tree that the placement built for its other loads.
set stage2 [$block findInst u_strm_rst_sync.stage2\$_DFF_PN0_]
set bypass [$block findInst u_strm_rst_sync.u_bypass]
set reset_root [output_net u_strm_rst_sync.u_bypass]
set reset_path [list $stage2 $bypass]
move_to $stage2 [expr {$west + 0.5}] [expr {$spine_middle + 0.54}]
move_to $bypass [expr {$west + 4.5}] [expr {$spine_middle + 0.54}]
$bypass swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_R]
foreach iterm [[[$stage2 findITerm QN] getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  set cell [$iterm getInst]
  if {[regexp {^INVx} [[$cell getMaster] getName]]} {
    $cell swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_R]
    move_to $cell [expr {$west + 3.0}] [expr {$spine_middle + 0.54}]
    lappend reset_path $cell
  }
}

# the divider's reset inputs, up to two gates ahead of each flop
set cone {}
foreach flop $divider_flops {
  set gate [driver_of [[$flop findITerm D] getNet]]
  lappend cone $gate
  foreach iterm [$gate getITerms] {
    set source [expr {[$iterm isInputSignal] ? [driver_of [$iterm getNet]] : ""}]
    if {$source ne "" && ![regexp {^(SDF|DFF|BUF|INV)} [[$source getMaster] getName]]} { lappend cone $source }
  }
}
set cone [lsort -unique $cone]
set inverted_pins {}
set row 0
foreach gate $cone {
  move_to $gate [expr {$west + 2.5}] [expr {$spine_middle - 0.27 * $row}]
  incr row
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set inversions 0
    set source [driver_of [$iterm getNet]]
    while {$source ne "" && [regexp {^(BUF|INV)x} [[$source getMaster] getName] -> kind]} {
      if {$kind eq "INV"} { incr inversions }
      set source [driver_of [[$source findITerm A] getNet]]
    }
    if {$source ne $bypass} continue
    $iterm disconnect
    if {$inversions % 2} {
      lappend inverted_pins $iterm
    } else {
      $iterm connect $reset_root
    }
  }
}
if {[llength $inverted_pins]} {
  set net [odb::dbNet_create $block divider_reset_net]
  foreach iterm $inverted_pins { $iterm connect $net }
  set feed [odb::dbInst_create $block [[ord::get_db] findMaster INVx3_ASAP7_75t_R] divider_reset]
  [$feed findITerm A] connect $reset_root
  [$feed findITerm Y] connect $net
  move_to $feed [expr {$west + 4.5}] [expr {$spine_middle + 0.27}]
  lappend reset_path $feed
}

# the top's own roots, behind the muxes
# The divider's own flops stay on the stream mux, ahead of the top's tree, so that clk_shift, which comes a
# clock-to-output and two cells later, can still meet clk_strm at every tile. The roots and the delay cells ahead
# of them and of the trunks stand in the spine 18 um east of the column, clear of the port buffers and the wires
# that crowd the column's mouth.
set wait_x [expr {$column_east + 18.0}]
set top_roots {}
foreach {clock mux} {clk_strm u_strm_clk_mux.u_mux clk_apb u_apb_clk_mux.u_mux} {
  set root [output_net $mux]
  set top [clock_net ${clock}_top]
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && ![string match u_shift_div.* [[$iterm getInst] getName]]} {
      # the clock gates are kept from changes, which moving their clock pin is not
      set inst [$iterm getInst]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $top
      $inst setDoNotTouch $kept
    }
  }
  clock_buffer ${clock}_top $delay_cell $wait_x [microns [[[$block findInst $mux] getBBox] yMin]] $root $top
  lappend top_roots [$top getName]
}

# trunks
# clk_shift leaves the divider's buffer for the tiles. clk_strm and clk_apb each start at a buffer on their
# port, which also feeds their mux, and reach the tiles through a chain of delay cells and a trunk of the same
# make as the shift trunk.
build_trunk clk_shift [output_net u_shift_div.u_shift_buf.u_cell] clk_shift [expr {$spine_middle - 0.54}]
foreach {clock y} {clk_strm 0.54 clk_apb 1.62} {
  set port_net [[$block findBTerm $clock] getNet]
  set port_root [clock_net ${clock}_port]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $port_root
  }
  set port_y [microns [[[$block findBTerm $clock] getBBox] yMin]]
  clock_buffer ${clock}_port $trunk_cell [expr {$west + 0.5}] $port_y $port_net $port_root
  set start [clock_net ${clock}_delay]
  clock_buffer ${clock}_delay $delay_cell $wait_x [expr {$spine_middle + $y}] $port_root $start
  build_trunk $clock $start $clock [expr {$spine_middle + $y}]
}

# clk_test reaches only the phase generator's registers, which want a buffer behind the port all the same
insert_buffer -net [get_nets clk_test] -buffer_cell $delay_cell -buffer_name clk_test_port -net_name clk_test_port_net
detailed_placement

# the top's trees
# The builder leaves a net behind a clock gate without a tree unless it is listed, so the gates' outputs join
# the roots.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend top_roots [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "clock trees on [llength $top_roots] nets"
clock_tree_synthesis -clk_nets $top_roots -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} -max_skew 30 -no_gate_clones

source flow/sth_hub/scenes.tcl
source flow/sth_hub/reports.tcl
estimate_parasitics -placement
read_constraints

# trunks in step
# Inside each tile paths cross between clk_strm and clk_shift in both directions, timed with the two in phase at
# the pins, and at the fast corner they keep only a few tens of ps of hold. The stream trunk therefore waits in
# delay cells until clk_shift, which starts a clock-to-output later, is no later than it at the fast corner.
set count 0
while {[shift_after_strm FF_func] > 0 && $count < 24} {
  add_delay [get_pins clk_strm_delay/A] clk_strm_wait
  incr count
}
puts [format "stream trunk: %d delay cells, clk_shift after clk_strm by %.1f ps at SS and %.1f ps at FF" \
  $count [shift_after_strm SS_func] [shift_after_strm FF_func]]

# the top's registers behind the tiles' own latency
# The top's registers on clk_strm are held back behind their mux until their mean arrival at the slow corner is
# that of the tiles' registers: the pin's arrival and the latency inside the tile that its timing view gives.
# In shift mode test_ph0 runs through both muxes, so the apb registers are held back as far as the stream's, and
# the apb trunk waits until the tiles' apb registers come with them.
wait_for [get_pins clk_strm_top/A] clk_strm_top_wait {top_mean clk_strm SS_func} {tile_mean clk_strm SS_func}
wait_for [get_pins clk_apb_top/A] clk_apb_top_wait {top_mean clk_apb SS_func} {top_mean clk_strm SS_func}
wait_for [get_pins clk_apb_delay/A] clk_apb_wait {tile_mean clk_apb SS_func} {top_mean clk_apb SS_func}

# test phases
# Each phase reaches two tiles far apart along the spine, so it runs there through repeaters. test_ph0 keeps the
# muxes and its port in the column on the phase buffer's own net.
foreach {phase cell north south y} {0 u_ph0_buf 3 7 2.7 1 u_ph1_buf 0 4 3.24 2 u_ph2_inv 1 5 -2.7 3 u_ph3_inv 2 6 -3.24} {
  set pins [list [[$block findInst u_tile$north] findITerm clk_scan] [[$block findInst u_tile$south] findITerm clk_scan]]
  build_chain test_ph$phase [output_net u_phase_gen.$cell.u_cell] $pins [expr {$spine_middle + $y}]
}

# repairs leave the trunks, their delay cells, the phase chains and the divider's clock path as built
set_dont_touch [get_cells [concat $trunk_cells clk_strm_wait* clk_strm_top_wait* clk_apb_wait* clk_apb_top_wait* clk_test_port*]]
set_dont_touch [get_cells [lmap inst [concat $inverter $divider_flop $reset_path] { string map {[ \\[ ] \\]} [$inst getName] }]]

detailed_placement
estimate_parasitics -placement
read_constraints
report_trees

# repairs in both modes at every corner
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
estimate_parasitics -placement
read_constraints

report_design_area
report_trees
report_port_registers
report_hops SS_func
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/clock.odb
write_def $build/clock.def
write_verilog -remove_cells {TAPCELL*} $build/clock.v
