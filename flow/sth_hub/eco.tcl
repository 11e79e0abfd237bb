set db build/hub/route.odb
source flow/sth_hub/setup.tcl
source flow/sth_hub/trunks.tcl
source flow/sth_hub/scenes.tcl
source flow/sth_hub/reports.tcl
set delay_cell BUFx4_ASAP7_75t_R
read_spef build/hub/route.spef
read_constraints
report_trees

# trunks and trees in step again, on extracted wires
# The clock stage matched them on estimated wires, which price the divider's path and the delay chains a little
# apart from the routed trunks. Each chain takes as many more delay cells as the extracted arrivals ask, by the
# delay that one of its own cells has there. Cells only come in, so each match moves its loads later. The two
# tile trunks end within half a cell of each other at the fast corner, since the tiles' paths between the two
# clocks keep only a few ps of hold in either direction once the trunks' own variation is counted.
proc cell_delay {cell scene} {
  expr {[scene_arrival [get_pins $cell/Y] $scene] - [scene_arrival [get_pins $cell/A] $scene]}
}

proc add_cells {load name count} {
  set box [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $load]]] getBBox]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -load_pins $load -buffer_cell $::delay_cell -buffer_name $name -net_name ${name}_net \
      -location [list [microns [$box xMin]] [microns [$box yMin]]]
  }
  puts "eco: $count delay cells ahead of [get_full_name $load]"
}

set held [get_cells {clk_strm_delay clk_strm_top clk_apb_top clk_apb_delay clk_shift_trunk_0}]
unset_dont_touch $held
global_route -start_incremental
set step [cell_delay clk_strm_delay FF_func]
set late [shift_after_strm FF_func]
if {$late > $step / 2} {
  add_cells [get_pins clk_strm_delay/A] clk_strm_wait [expr {int(round($late / $step))}]
} elseif {$late < -$step / 2} {
  add_cells [get_pins clk_shift_trunk_0/A] clk_shift_wait [expr {int(round(-$late / $step))}]
}
estimate_parasitics -placement
read_spef build/hub/route.spef
read_constraints
set step [cell_delay [get_full_name [lindex [get_cells clk_strm_top_wait*] 0]] SS_func]
foreach {load name current target} {
  clk_strm_top/A clk_strm_top_wait {top_mean clk_strm SS_func} {tile_mean clk_strm SS_func}
  clk_apb_top/A clk_apb_top_wait {top_mean clk_apb SS_func} {top_mean clk_strm SS_func}
  clk_apb_delay/A clk_apb_wait {tile_mean clk_apb SS_func} {top_mean clk_apb SS_func}} {
  set short [expr {[eval $target] - [eval $current]}]
  if {$short > $step / 2} {
    add_cells [get_pins $load] $name [expr {int(round($short / $step))}]
    estimate_parasitics -placement
    read_spef build/hub/route.spef
    read_constraints
  }
}
set_dont_touch [concat $held [get_cells {clk_*_wait*}]]

# repairs of what the new delay cells moved
repair_timing -setup -setup_margin 30
repair_timing -hold -hold_margin 2
detailed_placement
global_route -end_incremental
check_placement
detailed_route -output_drc $build/eco_drc.rpt -verbose 1

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_spef $build/eco.spef
read_constraints

# the last near misses
# An input from the tester has to meet setup at the slow corner in func mode and hold at the fast corner in shift
# mode, and the top's deep tree takes most of that window. Each cell on the worst path of an end that misses is
# tried in the other thresholds of its size, which keep its layout and wires, and keeps the one that leaves the
# end's narrower margin widest, so long as no scene gets worse.
proc end_slack {pin scene side} {
  set path [lindex [find_timing_paths -scenes $scene -path_delay $side -to $pin] 0]
  expr {$path eq "" ? 1e6 : [get_property $path slack]}
}

proc margin {pin} {
  set worst 1e6
  foreach scene $::scenes {
    set worst [expr {min($worst, [end_slack $pin $scene max], [end_slack $pin $scene min])}]
  }
  return $worst
}

proc floor {} {
  expr {min([worst_slack -max], [worst_slack -min])}
}

proc path_cells {pin} {
  set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
  set path_min [lindex [find_timing_paths -path_delay min -to $pin] 0]
  set cells {}
  foreach point [concat [get_property $path points] [get_property $path_min points]] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {![llength $cell] || [llength [get_pins -quiet -of_objects $cell -filter "is_register_clock"]]} continue
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [get_full_name $cell]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
    lappend cells [get_full_name $cell]
  }
  lsort -unique $cells
}

set ends {}
foreach scene $scenes {
  foreach side {max min} {
    foreach path [find_timing_paths -scenes $scene -path_delay $side -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
      lappend ends [get_full_name [get_property $path endpoint]]
    }
  }
}
set changed 0
foreach name [lsort -unique $ends] {
  set pattern [string map {[ \\[ ] \\]} $name]
  set end [get_pins -quiet $pattern]
  if {![llength $end]} { set end [get_ports $pattern] }
  set before [margin $end]
  foreach cell_name [path_cells $end] {
    set cell [get_cells [string map {[ \\[ ] \\]} $cell_name]]
    set original [get_name [get_lib_cells -of_objects $cell]]
    if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $original -> kind]} continue
    set best $original
    set best_margin [margin $end]
    set best_floor [floor]
    foreach vt {R L SL} {
      set candidate ${kind}_ASAP7_75t_$vt
      if {$candidate eq $original || ![llength [get_lib_cells -quiet */$candidate]]} continue
      replace_cell $cell $candidate
      if {[margin $end] > $best_margin + 0.05 && [floor] >= min($best_floor, 0)} {
        set best $candidate
        set best_margin [margin $end]
        set best_floor [floor]
      }
    }
    replace_cell $cell $best
    if {$best ne $original} {
      puts "eco: $cell_name $original to $best"
      incr changed
    }
  }
  puts [format "eco: %s from %.1f to %.1f ps" $name $before [margin $end]]
}
puts "eco: $changed cells of another threshold"

# The heads beside each cluster's forwarded clock leave their tile with a few ps of hold against it at the fast
# corner, and their port buffers, kept from the repairs, are already of the slowest threshold. The forwarded
# clock's own port buffer is tried in the other thresholds instead, which keep its layout and wires, and keeps
# the one that leaves the cluster's ports the widest margin, so long as no scene gets worse.
proc worst_of {pins} {
  set worst 1e6
  foreach scene $::scenes {
    foreach side {max min} {
      foreach path [find_timing_paths -scenes $scene -path_delay $side -to $pins -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
    }
  }
  return $worst
}

foreach tile {0 1 2 3 4 5 6 7} {
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports clus${tile}_shift_clk]] \
    -filter "direction == output"]]
  set ends [concat [get_ports clus${tile}_head*] [get_pins u_tile${tile}/clus_tail*]]
  set original [get_name [get_lib_cells -of_objects $driver]]
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $original -> kind]} continue
  unset_dont_touch $driver
  set before [worst_of $ends]
  set best $original
  set best_margin $before
  set best_floor [floor]
  foreach vt {R L SL} {
    set candidate ${kind}_ASAP7_75t_$vt
    if {$candidate eq $original} continue
    replace_cell $driver $candidate
    if {[worst_of $ends] > $best_margin + 0.05 && [floor] >= min($best_floor, 0)} {
      set best $candidate
      set best_margin [worst_of $ends]
      set best_floor [floor]
    }
  }
  replace_cell $driver $best
  set_dont_touch $driver
  puts [format "eco: clus%d_shift_clk buffer %s to %s, cluster ports from %.1f to %.1f ps" $tile $original $best \
    $before $best_margin]
}

write_db $build/eco.odb
write_def $build/eco.def

report_design_area
report_trees
report_port_registers
report_hops SS_func
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators
