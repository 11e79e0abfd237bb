set corner $::env(FLAT_CORNER)
set platform $::env(PLATFORM_DIR)
set tile_netlist $::env(TILE_FINAL)
set hub_netlist $::env(HUB_FINAL)
set tile_parasitics [file rootname $tile_netlist].spef
set hub_parasitics [file rootname $hub_netlist].spef
set table $::env(FLAT_TABLE)
set func_extra [expr {[info exists ::env(FLAT_FUNC_EXTRA)] ? $::env(FLAT_FUNC_EXTRA) : {}}]
set tiles {0 1 2 3 4 5 6 7}
set modes {func shift}

foreach file [concat $tile_netlist $hub_netlist $tile_parasitics $hub_parasitics $func_extra] {
  if {![file isfile $file]} { error "flat timing: $file is missing" }
}

# the kit's cells of the three thresholds at this corner, as the hub flow reads them
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    read_liberty [lindex $libraries end]
  }
}

# the tiles link as modules of the hub, not as cells of their timing view
read_verilog $tile_netlist
read_verilog $hub_netlist
link_design sth_hub

# Both modes as scenes of the one corner, their clocks propagated through the built trees. The port budgets
# count from the register nearest the mean clock arrival, which here takes in the tiles' registers and this corner
# alone, so the top's port paths can differ from the hub flow's by a reference pin of another latency.
foreach mode $modes {
  set_mode $mode
  define_scene ${corner}_$mode -mode $mode -liberty $libraries
}

# Parasitics of each level, read once the scenes stand: a file read before define_scene stays with the
# default scene, which the first define_scene replaces, and every scene would then time pin loads alone.
foreach index $tiles {
  read_spef -path u_tile$index $tile_parasitics
}
read_spef $hub_parasitics

# Each scene is checked for its parasitics. A driver without wires is harmless only where nothing reads its net,
# as at the adders' unused carry outputs.
foreach mode $modes {
  set_mode $mode
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "flat timing: the parasitic annotation report could not be read"
  }
  set bare {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $driver]} { set driver [get_ports -quiet [string map {[ \\[ ] \\]} $name]] }
    if {![llength $driver]} { error "flat timing: the annotation report names $name, which is no pin" }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend bare $name
    }
  }
  puts "annotation at $corner in $mode: $unannotated drivers without parasitics, [llength $bare] of them with loads;\
    $partial in part"
  foreach name [lrange $bare 0 19] {
    puts "  no parasitics: $name"
  }
  if {[llength $bare] || $partial} {
    error "flat timing: parasitics are missing at $corner in $mode"
  }
}

# The annotation report above speaks for the parasitics as read, not for each scene, so each scene's timer is
# asked for the wire load of sampled nets of every level: a scene without parasitics reads pin loads alone.
proc wire_load {scene net} {
  with_output_to_variable text { report_net -scene $scene -digits 4 [get_full_name $net] }
  if {![regexp {Wire capacitance: ([0-9.eE+-]+)} $text -> load]} {
    error "flat timing: no wire capacitance in the net report of [get_full_name $net]"
  }
  return $load
}
set samples {}
foreach level [concat [lmap index $tiles { string cat u_tile$index/ }] {{}}] {
  set count 0
  foreach net [get_nets ${level}*] {
    if {[llength [get_pins -quiet -of_objects $net]] < 3} continue
    lappend samples $net
    if {[incr count] == 40} break
  }
  if {$count < 40} { error "flat timing: fewer than 40 nets to sample at level '$level'" }
}
foreach mode $modes {
  set wired 0
  foreach net $samples {
    if {[wire_load ${corner}_$mode $net] > 0} { incr wired }
  }
  puts "wire loads at $corner in $mode: $wired of [llength $samples] sampled nets"
  if {$wired < 0.95 * [llength $samples]} {
    error "flat timing: the $mode scene at $corner times sampled nets without their wires"
  }
}

set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode constraints/sth_hub.$mode.sdc
}

# Each tile's func SDC has the setup false path on scan_in below, and the tile's view keeps only the hold check
# there. The hub's exceptions go by clock and by port and miss the chains from tile to tile, so it is set at every
# tile's pins. The tile's matching path to scan_out needs no copy: its view keeps that arc and the hub bounds test_so.
set_mode func
foreach index $tiles {
  # no setup relation: scan_in is not read in this mode
  set_false_path -setup -through [get_pins u_tile$index/scan_in*]
}

# Every scan flop's SE is driven from test_scan_en, which func holds at 0 by case analysis and shift holds at 1 at
# the flops' own SE pins. The kit's checks on SI apply only with SE high and those on D only with SE low, by their
# when conditions, which the timer does not apply, so the check that cannot act in a mode is set false there.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
set_mode func
set_false_path -to [get_pins -of_objects $scan_flops -filter "name == SI"]
set_mode shift
set_false_path -to [get_pins -of_objects $scan_flops -filter "name == D"]

# Port budgets that count from a register's clock are the hub's sign-off's to judge: here that register is taken
# from the tiles' as well, at one corner. The cluster ports count from their own forwarded clock and stay in func.
set_mode func
set_false_path -from [get_ports {strm_in_* apb_* test_si*}]
set_false_path -to [get_ports {strm_out_* apb_* test_so*}]
set_mode shift
set_false_path -from [get_ports {strm_in_* apb_* test_si* clus*_tail* test_scan_en}]
set_false_path -to [get_ports {strm_out_* apb_* test_so* clus*_head*}]

# added constraints of func mode, as the bad-input case gives
foreach file $func_extra {
  read_sdc -mode func $file
}

foreach mode [lreverse $modes] {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

proc by_slack {a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}

# worst of the paths that stay inside one tile; a path that leaves its tile and comes back is a crossing
proc inside_slack {scene side} {
  set worst {}
  foreach index $::tiles {
    set cells [get_cells u_tile$index/*]
    set ends [find_timing_paths -scenes $scene -path_delay $side -from $cells -to $cells -group_path_count 5 \
                -endpoint_path_count 1]
    foreach end [lsort -command by_slack $ends] {
      set names [lmap point [get_property $end points] { get_full_name [get_property $point pin] }]
      if {[llength [lsearch -all -not -glob $names u_tile$index/*]]} continue
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      break
    }
  }
  return $worst
}

proc in_ns {slack} {
  if {![string is double -strict $slack] || abs($slack) > 1e9} { return none }
  format %+.3f [expr {$slack / 1000.0}]
}

set boundary [get_pins [lmap index $tiles { string cat u_tile$index/* }]]
set rows {}
foreach mode $modes {
  set scene ${corner}_$mode
  set_mode $mode
  puts "flat timing of $mode at $corner"

  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
  puts $text
  set unconstrained [expr {[regexp {There are (\d+) unconstrained endpoints} $text -> count] ? $count : 0}]

  set failing {}
  foreach side {max min} {
    set worst($side) [worst_slack -$side -scene $scene]
    foreach end [find_timing_paths -scenes $scene -path_delay $side -slack_max 0 -group_path_count 1000000 \
                   -endpoint_path_count 1] {
      lappend failing [get_full_name [get_property $end endpoint]]
    }
    set crossings [find_timing_paths -scenes $scene -path_delay $side -through $boundary -group_path_count 1 \
                     -endpoint_path_count 1]
    set crossings [lsort -command by_slack $crossings]
    set crossing($side) [expr {[llength $crossings] ? [get_property [lindex $crossings 0] slack] : "none"}]
    set inside($side) [inside_slack $scene $side]

    # the three worst ends, each with its whole clock paths
    set ends [find_timing_paths -scenes $scene -path_delay $side -group_path_count 3 -endpoint_path_count 1]
    foreach end [lrange [lsort -command by_slack $ends] 0 2] {
      report_checks -scenes $scene -path_delay $side -from [get_property $end startpoint] \
        -to [get_property $end endpoint] -group_path_count 1 -format full_clock_expanded -digits 1
    }

    # the worst path through a tile's boundary
    foreach end [lrange $crossings 0 0] {
      report_checks -scenes $scene -path_delay $side -from [get_property $end startpoint] -through $boundary \
        -to [get_property $end endpoint] -group_path_count 1 -format full_clock_expanded -digits 1
    }
  }
  set failing [llength [lsort -unique $failing]]

  set row [list $mode $corner [in_ns $worst(max)] [in_ns $worst(min)] $failing [in_ns $crossing(max)] \
             [in_ns $crossing(min)]]
  puts [format "flat %s %s crossing: setup %s ns, hold %s ns; inside tiles: setup %s ns, hold %s ns; unconstrained %d" \
          $mode $corner {*}[lrange $row 5 6] [in_ns $inside(max)] [in_ns $inside(min)] $unconstrained]
  puts [format "flat %s %s: setup %s ns, hold %s ns, failing %d" {*}[lrange $row 0 4]]
  lappend rows $row
}

set new [expr {![file exists $table] || [file size $table] == 0}]
set file [open $table a]
if {$new} {
  puts $file [join {mode corner setup_ns hold_ns failing crossing_setup_ns crossing_hold_ns} \t]
}
foreach row $rows {
  puts $file [join $row \t]
}
close $file
