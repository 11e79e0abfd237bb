# Four top chains by location, each from tile T7's scan_out[2p + 1] to a lockup latch that drives test_so[p].
# The column's flops are taken from the top down and cut into four equal parts.

set block [ord::get_db_block]
set chains 4
set scan_cell {^SDFHx\d+_ASAP7_75t_}
set lockup [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set last_tile [$block findInst u_tile7]

set column {}
set station {}
foreach inst [$block getInsts] {
  if {![regexp $scan_cell [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set entry [list [expr {-[$box yMin]}] [$box xMin] $inst]
  if {[string match u_station.* [$inst getName]]} {
    lappend station $entry
  } else {
    lappend column $entry
  }
}
set column [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $column]] { lindex $entry 2 }]

set station [lmap entry [lsort -integer -index 0 $station] { lindex $entry 2 }]
set stream_clock [[[lindex $station 0] findITerm CLK] getNet]

# a flop behind a clock gate counts with the gate's own clock
proc clock_root {cell} {
  set net [[$cell findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm CLK] getNet]
    }
  }
  return $net
}

# In shift mode test_ph0 reaches the stream and the apb registers through trees of their own, whose cells share
# no time, so each link between the two trees needs hold cells. Each chain therefore takes its apb registers
# first and then its stream registers, each from its own quarter of the column. The divider's flops take their
# clock ahead of the others' (clock.tcl), so they stand together where the first of them falls.
set apb {}
set stream {}
set divider {}
foreach cell $column {
  if {[string match u_shift_div.* [$cell getName]]} {
    lappend divider $cell
  } elseif {[clock_root $cell] eq $stream_clock} {
    lappend stream $cell
  } else {
    lappend apb $cell
  }
}
set first [lsearch -exact $column [lindex $divider 0]]
set before 0
foreach cell [lrange $column 0 $first] {
  if {[clock_root $cell] eq $stream_clock && ![string match u_shift_div.* [$cell getName]]} { incr before }
}
set stream [linsert $stream $before {*}$divider]
set total [expr {[llength $apb] + [llength $stream] + [llength $station]}]
if {$total < $chains} { error "only $total scan flops for $chains chains" }

set description {}
set apb_start 0
set stream_start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set count [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  set apb_count [expr {[llength $apb] / $chains + ($chain < [llength $apb] % $chains ? 1 : 0)}]
  set cells [lrange $apb $apb_start [expr {$apb_start + $apb_count - 1}]]
  incr apb_start $apb_count
  set stream_count [expr {$count - $apb_count - ($chain == 1 ? [llength $station] : 0)}]
  set stream_cells [lrange $stream $stream_start [expr {$stream_start + $stream_count - 1}]]
  incr stream_start $stream_count

  # the station's flops, at the spine's far end, go in the middle of the second chain's stream part, so that no
  # chain starts or ends out there
  if {$chain == 1} {
    set stream_cells [linsert $stream_cells [expr {[llength $stream_cells] / 2}] {*}$station]
  }
  lappend cells {*}$stream_cells

  # Each chain ends on a stream register that no gate clocks, and never on a synchronizer's first stage, which
  # would then feed the lockup as well as its second stage.
  set last [expr {[llength $cells] - 1}]
  while {$last > 0 && ([string match *stage1* [[lindex $cells $last] getName]] ||
                       [string match u_shift_div.* [[lindex $cells $last] getName]] ||
                       [[[lindex $cells $last] findITerm CLK] getNet] ne $stream_clock)} {
    incr last -1
  }
  set cells [concat [lreplace $cells $last $last] [list [lindex $cells $last]]]

  # T7's scan_out[2p + 1] leaves the net into the port buffers of test_so[p], which are kept from changes, and
  # drives the chain instead
  set tile_pin [$last_tile findITerm "scan_out\[[expr {2 * $chain + 1}]\]"]
  set port_net [[$block findBTerm "test_so\[$chain\]"] getNet]
  while {$port_net ne "NULL"} {
    set driver NULL
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || ![string match port_buffer* [[$driver getInst] getName]]} break
    set port_net [[[$driver getInst] findITerm A] getNet]
  }
  if {$port_net eq "NULL" || $driver eq "NULL" || [$driver getId] != [$tile_pin getId]} {
    error "test_so\[$chain\] is not driven by u_tile7/scan_out\[[expr {2 * $chain + 1}]\]"
  }
  $tile_pin disconnect
  set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
  $tile_pin connect $net

  set position 0
  foreach cell $cells {
    [$cell findITerm SI] connect $net
    set output [$cell findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $output connect $net
    }
    lappend description [list $chain $position [$cell getName] inverted]
    incr position
  }

  # the latch holds the last bit through the low phase, so the tester can strobe it at the next falling edge
  set tail [lindex $cells end]
  set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$tail findITerm CLK] getNet]
  [$latch findITerm Q] connect $port_net
  $latch setLocation [[$tail getBBox] xMin] [[$tail getBBox] yMin]
  $latch setPlacementStatus PLACED
  lappend description [list $chain $position [$latch getName] lockup]
  puts "scan chain $chain: $count flops from [[lindex $cells 0] getName] to [$tail getName]"
}

# every chain within 5% of the longest
set lengths [lmap chain {0 1 2 3} { llength [lsearch -all -index 0 $description $chain] }]
if {[tcl::mathfunc::min {*}$lengths] < 0.95 * [tcl::mathfunc::max {*}$lengths]} { error "chains unbalanced: $lengths" }

set file [open $build/chains.tsv w]
puts $file "chain\tposition\tinstance\tkind"
foreach row $description { puts $file [join $row \t] }
close $file
