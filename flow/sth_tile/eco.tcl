set db build/tile/route.odb
source flow/sth_tile/setup.tcl
source flow/sth_tile/scenes.tcl
source flow/sth_tile/reports.tcl
read_spef build/tile/route.spef
read_constraints

# near misses
# The stream input paths come within a few ps of missing setup at the slow corner and hold at the fast one, since
# the tree's variation from the reference register to theirs is charged at both, so neither repair can move them
# without breaking the other. Each cell on the worst path to an endpoint under a margin (setup in func mode at the
# slow corner, hold in either mode at the fast one) is tried in every size and threshold of its kind, and keeps the
# one that leaves the most of the endpoint's worse slack, as long as no check of any scene gets worse. The apb
# feed-throughs of shift mode are left out of setup: no cell closes them.
proc pin_object {name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  if {[string first / $name] < 0} { return [get_ports $escaped] }
  get_pins $escaped
}

proc slack_of {pin kind} {
  set value [get_property $pin slack_$kind]
  expr {[string is double -strict $value] ? $value : 1e6}
}

proc score {pin} {
  expr {min([slack_of $pin max], [slack_of $pin min])}
}

proc worst_checks {} {
  set worst 1e6
  foreach scene $::scenes {
    set worst [expr {min($worst, [worst_slack -min -scene $scene])}]
  }
  expr {min($worst, [worst_slack -max -scene SS_func], [worst_slack -max -scene FF_func])}
}

# the cells of the endpoint's worst path of the side that binds it, back to its start
proc worst_path_cells {pin} {
  set side [expr {[slack_of $pin min] < [slack_of $pin max] ? "min" : "max"}]
  set cells {}
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} break
    set cell [get_cells -of_objects $driver]
    if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock"]]} break
    lappend cells $cell
    set next {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {$next eq "" || [slack_of $input $side] < [slack_of $next $side]} { set next $input }
    }
    set pin $next
  }
  return $cells
}

# Sizes go up to twice the area of the cell, so that the port's load and the cell's leakage stay close to what
# the repairs chose.
proc variants {cell} {
  set master [get_lib_cells -of_objects $cell]
  if {![regexp {^(.+?)x[0-9][0-9a-z]*_ASAP7_75t_(R|L|SL)$} [get_name $master] -> kind]} { return {} }
  set largest [expr {2.0 * [get_property $master area]}]
  set names {}
  foreach candidate [get_lib_cells -quiet */${kind}x*_ASAP7_75t_*] {
    set name [get_name $candidate]
    if {![regexp "^${kind}x\[0-9\]\[0-9a-z\]*_ASAP7_75t_(R|L|SL)\$" $name]} continue
    if {[get_property $candidate dont_use] || [get_property $candidate area] > $largest} continue
    lappend names $name
  }
  lsort -unique $names
}

# The margins cover the sign-off's own extraction and timer, which were seen up to 5 ps below the layout's in setup
# and 2 ps in hold.
set margin 15.0
set hold_margin 5.0
with_output_to_variable text {
  report_checks -scenes SS_func -path_delay max -slack_max $margin -group_path_count 100 -endpoint_path_count 1 -format end
  foreach scene {FF_func FF_shift} {
    report_checks -scenes $scene -path_delay min -slack_max $hold_margin -group_path_count 100 -endpoint_path_count 1 \
      -format end
  }
}
set endpoints {}
foreach line [split $text \n] {
  if {[regexp {^(\S+) .*\((MET|VIOLATED)\)$} $line -> name] && $name ni $endpoints} { lappend endpoints $name }
}

global_route -start_incremental
set changed 0
foreach name $endpoints {
  set endpoint [pin_object $name]
  set before [score $endpoint]
  foreach cell [worst_path_cells $endpoint] {
    set original [get_name [get_lib_cells -of_objects $cell]]
    set best $original
    set best_score [score $endpoint]
    set best_checks [worst_checks]
    foreach candidate [variants $cell] {
      replace_cell $cell $candidate
      if {[score $endpoint] > $best_score + 0.05 && [worst_checks] >= $best_checks} {
        set best $candidate
        set best_score [score $endpoint]
        set best_checks [worst_checks]
      }
    }
    replace_cell $cell $best
    if {$best ne $original} {
      puts "eco: [get_full_name $cell] $original to $best"
      incr changed
    }
  }
  puts [format "eco: %s from %.1f to %.1f ps" $name $before [score $endpoint]]
}
puts "eco: $changed cells changed"
detailed_placement
global_route -end_incremental
check_placement
detailed_route -output_drc $build/eco_drc.rpt -verbose 1

write_db $build/eco.odb
write_def $build/eco.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_spef $build/eco.spef
read_constraints
report_design_area
report_scenes
