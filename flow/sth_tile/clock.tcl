set db build/tile/place.odb
source flow/sth_tile/setup.tcl

# clock ports and their muxes
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
}

# the clock mux behind a clock port, past the buffers that the builder put before it
proc clock_mux {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] != 1} { error "clock net [$net getName] has [llength $loads] loads before its mux" }
    set inst [lindex $loads 0]
    if {![string match BUF* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [output_net $inst]
  }
}

# clock trees
# The platform prices clock wires at 51 ohm/um; the trunks run on M5, which has 19. The skew bound keeps the
# builder from spending skew on timing, since every port budget counts from the mean arrival. The clock muxes are
# kept as they are, since copies of them left the inverters of test_mode with 14 loads each. Port buffering
# skips clk_scan, which is held in this mode, so it gets its buffer here.
foreach port {clk_strm clk_shift clk_apb} {
  set_dont_touch [clock_mux $port]
}
set_wire_rc -clock -layer M5

# clock gates sized for their banks
# A gate of the smallest size needs a buffer behind it for a bank of 32 or 64 flops, and that stage makes every
# branch of the tree deeper once the builder balances them. Each port budget counts from the mean arrival, so the
# depth costs the port paths its derate twice. Each gate therefore takes the size that drives its bank alone.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set sinks [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
  if {$sinks > 40} {
    set size x8DC
  } elseif {$sinks > 20} {
    set size x5
  } elseif {$sinks > 8} {
    set size x3
  } else {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster ICG${size}_ASAP7_75t_R]
}
detailed_placement

insert_buffer -net [get_nets clk_scan] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name clk_scan_port -net_name clk_scan_port
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew 30
foreach port {clk_strm clk_shift clk_apb} {
  unset_dont_touch [clock_mux $port]
}

# trees of one depth
# In shift mode all three trees carry clk_scan, and its port budgets count from the mean of all its registers.
# The shift and apb trees are therefore delayed behind their clock mux until their mean arrival matches that of
# the deeper stream tree, to within 8 ps. The scan chains, which cross between the trees, then need fewer
# hold cells too.
proc mean_latency {clock} {
  set total 0.0
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  foreach pin $pins {
    set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  expr {$total / [llength $pins]}
}

estimate_parasitics -placement
set target [mean_latency clk_strm]
set tolerance 8.0
foreach {clock port} {clk_shift clk_shift clk_apb clk_apb} {
  set root [output_net [[ord::get_db_block] findInst [clock_mux $port]]]
  set count 0
  while {[mean_latency $clock] < $target - $tolerance && $count < 12} {
    insert_buffer -net [get_nets [$root getName]] -buffer_cell BUFx4_ASAP7_75t_R \
      -buffer_name ${clock}_delay -net_name ${clock}_delay
    estimate_parasitics -placement
    incr count
  }
  puts [format "tree of %s: %d buffers behind its mux, mean arrival %.1f ps against %.1f" \
    $clock $count [mean_latency $clock] $target]
}
detailed_placement

source flow/sth_tile/scenes.tcl
source flow/sth_tile/reports.tcl

# repairs at both corners in both modes
estimate_parasitics -placement
read_constraints
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
estimate_parasitics -placement

report_design_area
report_trees
report_port_registers
report_gated_registers clk_strm
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/clock.odb
write_def $build/clock.def
write_verilog -remove_cells {TAPCELL*} $build/clock.v
