# Threshold swaps on near misses, the last step of a layout ECO (ECO 1 and release 1.3's base ECO). The caller
# has read the final database, its parasitics and the constraints of every scene.
# In ECO 1 the new registers moved the clk_strm mean arrival, from which the port budgets count, by a few ps, and
# the stream input paths had only a few ps between setup at SS and hold at FF. Each cell on the worst path to an
# endpoint under a margin takes the threshold, at its own size and footprint, that leaves the endpoint the most
# of its worse slack, as long as no check of any scene gets worse. No cell moves and no wire changes.
proc slack_of {pin kind} {
  set value [get_property $pin slack_$kind]
  expr {[string is double -strict $value] ? $value : 1e6}
}

proc endpoint_score {pin} {
  expr {min([slack_of $pin max], [slack_of $pin min])}
}

proc worst_of_all {} {
  set worst 1e6
  foreach scene $::scenes {
    set worst [expr {min($worst, [worst_slack -min -scene $scene], [worst_slack -max -scene $scene])}]
  }
  return $worst
}

proc path_cells {pin} {
  set kind [expr {[slack_of $pin min] < [slack_of $pin max] ? "min" : "max"}]
  set cells {}
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} break
    set cell [get_cells -of_objects $driver]
    if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock"]]} break
    lappend cells $cell
    set next {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {$next eq "" || [slack_of $input $kind] < [slack_of $next $kind]} { set next $input }
    }
    set pin $next
  }
  return $cells
}

set margin 10.0
with_output_to_variable text {
  report_checks -scenes SS_func -path_delay max -slack_max $margin -group_path_count 100 -endpoint_path_count 1 \
    -format end
  foreach scene {FF_func FF_shift} {
    report_checks -scenes $scene -path_delay min -slack_max $margin -group_path_count 100 -endpoint_path_count 1 \
      -format end
  }
}
set swapped 0
foreach line [split $text \n] {
  if {![regexp {^(\S+) .*\((MET|VIOLATED)\)$} $line -> name]} continue
  set escaped [string map {[ \\[ ] \\]} $name]
  set endpoint [expr {[string first / $name] < 0 ? [get_ports $escaped] : [get_pins $escaped]}]
  set before [endpoint_score $endpoint]
  foreach cell [path_cells $endpoint] {
    set original [get_name [get_lib_cells -of_objects $cell]]
    if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $original -> base]} continue
    set best $original
    set best_score [endpoint_score $endpoint]
    set best_worst [worst_of_all]
    foreach vt {R L SL} {
      set candidate ${base}_ASAP7_75t_$vt
      set lib_cell [get_lib_cells -quiet */$candidate]
      if {$candidate eq $original || ![llength $lib_cell] || [get_property [lindex $lib_cell 0] dont_use]} continue
      replace_cell $cell $candidate
      if {[endpoint_score $endpoint] > $best_score + 0.05 && [worst_of_all] >= $best_worst} {
        set best $candidate
        set best_score [endpoint_score $endpoint]
        set best_worst [worst_of_all]
      }
    }
    replace_cell $cell $best
    if {$best ne $original} {
      puts "eco: [get_full_name $cell] $original to $best"
      incr swapped
    }
  }
  puts [format "eco: %s from %.1f to %.1f ps" $name $before [endpoint_score $endpoint]]
}
puts "eco: $swapped cells swapped"
