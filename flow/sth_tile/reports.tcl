# insertion delay and skew of each tree, scene by scene
proc report_trees {} {
  foreach scene $::scenes {
    puts "trees at $scene"
    report_clock_latency -scenes $scene -digits 1
    report_clock_skew -scenes $scene -digits 1
  }
}

# Clock arrival of the registers on port paths, midway between early and late, against the mean of each clock
# and against the forwarded clock at its pin.
proc report_port_registers {} {
  set registers {}
  foreach port [get_ports -filter "direction == output" {strm_out_* cfg_ack sts_* apb_p* clus_head* clus_scan_en clus_capture}] {
    foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
      lappend registers [get_full_name $cell]
    }
  }
  foreach port [get_ports {strm_in_* cfg_* shift_slot apb_p* clus_tail*}] {
    if {[get_property $port direction] ne "input"} continue
    foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
      lappend registers [get_full_name $cell]
    }
  }
  set registers [lsearch -all -inline -not [lsort -unique $registers] {}]
  foreach scene {SS_func FF_func} {
    set arrivals {}
    foreach name $registers {
      set pin [get_pins [string map {[ \\[ ] \\]} $name]/CLK]
      with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
      if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        dict lappend arrivals $clock [expr {($early + $late) / 2.0}]
      }
    }
    with_output_to_variable text { report_arrival -scene $scene -digits 3 [get_ports clus_shift_clk] }
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      puts [format "port registers at %s: clus_shift_clk leaves its pin at %.1f ps" $scene [expr {($early + $late) / 2.0}]]
    } else {
      puts $text
    }
    dict for {clock values} $arrivals {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts [format "port registers at %s: %-10s %4d registers, %.1f to %.1f ps, mean %.1f, spread %.1f" \
        $scene $clock [llength $values] $low $high $mean [expr {max($high - $mean, $mean - $low)}]]
    }
  }
}

# worst paths of each scene
proc report_scenes {} {
  foreach scene $::scenes {
    puts "paths at $scene"
    report_checks -scenes $scene -path_delay max -group_path_count 1 -format end -digits 1
    report_checks -scenes $scene -path_delay min -group_path_count 1 -format end -digits 1
  }
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# Mean clock arrival of the stream registers behind the clock gates and of the free ones. Port budgets count from
# the mean of all, and the port registers are free, so the two must agree within 5 ps.
proc gated_sinks {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend names {*}[gated_sinks [$out getNet]] }
      }
    } else {
      lappend names [string map {\\ {}} [$inst getName]]
    }
  }
  return $names
}

proc report_gated_registers {clock} {
  set gated [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach name [gated_sinks [[$inst findITerm GCLK] getNet]] { dict set gated $name 1 }
  }
  foreach scene {SS_func FF_func} {
    set sums {gated 0.0 free 0.0}
    set counts {gated 0 free 0}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set name [string map {\\ {}} [get_full_name [get_property $pin instance]]]
      set group [expr {[dict exists $gated $name] ? "gated" : "free"}]
      with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
      if {![regexp {r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no arrival at [get_full_name $pin]" }
      dict set sums $group [expr {[dict get $sums $group] + ($early + $late) / 2.0}]
      dict incr counts $group
    }
    set means {}
    foreach group {gated free} {
      set count [dict get $counts $group]
      lappend means [expr {$count ? [dict get $sums $group] / $count : 0.0}]
    }
    puts [format "gated registers of %s at %s: %d gated, mean %.1f ps, %d free, mean %.1f ps, apart %.1f ps" \
      $clock $scene [dict get $counts gated] [lindex $means 0] [dict get $counts free] [lindex $means 1] \
      [expr {[lindex $means 0] - [lindex $means 1]}]]
  }
}
