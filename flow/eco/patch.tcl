# $prefix names the new cells; cells that match $keep (spare cells, for one) are never swept as dead or taken as
# peers for a scan enable
set block [ord::get_db_block]
if {![info exists keep]} { set keep {} }
set tech_db [ord::get_db]
set file [open $::env(ECO_PATCH)]
set patch [read $file]
close $file
global_route -start_incremental

# the release's cells, as they stand, and those that are dont_touch, such as spare cells
set frozen [dict create]
set untouchable [dict create]
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [$inst getPlacementStatus]
  if {[$inst isDoNotTouch]} { dict set untouchable [$inst getName] 1 }
}
set touched [dict create]
set list [open $build/start_cells.txt w]
puts $list [join [lsort [dict keys $frozen]] \n]
close $list

proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
  return $net
}

# a changed register may be dont_touch, as the hub's clock gates are, and keeps that once it is connected
proc attach {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $held
}

# the database escapes the brackets of bus bits in instance names
proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc safe_name {name} {
  string map {. _ [ _ ] _ $ _ \\ _} "$::prefix$name"
}

proc find_inst {name} {
  set inst [$::block findInst [odb_name $name]]
  if {$inst eq "NULL"} { error "eco: no instance $name in the database" }
  return $inst
}

proc kept {inst} {
  foreach pattern $::keep {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

# the net in the database that carries a leaf of a copied cone
proc leaf_net {leaf} {
  if {[dict exists $leaf port]} {
    set bterm [$::block findBTerm [dict get $leaf port]]
    if {$bterm eq "NULL"} { set bterm [$::block findBTerm [odb_name [dict get $leaf port]]] }
    if {$bterm eq "NULL"} { error "eco: no port [dict get $leaf port]" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block [dict get $leaf port]]
      $bterm connect $net
    }
    # past the port's own buffers, where the release's logic reads the port
    while {1} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      if {[llength $loads] != 1} break
      set buffer [[lindex $loads 0] getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} break
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
      }
    }
    return $net
  }
  if {[dict exists $leaf register]} {
    set iterm [[find_inst [dict get $leaf register]] findITerm [dict get $leaf pin]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [new_net [safe_name "[dict get $leaf register]_[dict get $leaf pin]"]]
      $iterm connect $net
    }
    return $net
  }
  if {[dict exists $leaf at]} {
    lassign [dict get $leaf at] name pin
    set net [[[find_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: no net on $name/$pin" }
    return $net
  }
  new_net [safe_name [dict get $leaf net]]
}

# reset synchronizer stages stay off the chains
proc scan_twin {master} {
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(R|L|SL)$} $master -> size vt]} { return SDFHx${size}_ASAP7_75t_$vt }
  if {[string match ICG* $master] || [string match DFFASR* $master]} { return $master }
  error "eco: no scan twin for $master"
}

# new registers, scan flops from the start, with their outputs
set added {}
foreach register [dict get $patch added] {
  set name [dict get $register name]
  set master [$tech_db findMaster [scan_twin [dict get $register master]]]
  set inst [odb::dbInst_create $block $master [odb_name $name]]
  dict for {pin net} [dict get $register outputs] {
    [$inst findITerm $pin] connect [new_net [safe_name $net]]
  }
  lappend added $inst
}

# copied gates
set gates {}
foreach cell [dict get $patch cells] {
  set name [dict get $cell name]
  set master [$tech_db findMaster [dict get $cell master]]
  if {$master eq "NULL"} { error "eco: no master [dict get $cell master]" }
  set inst [odb::dbInst_create $block $master [safe_name $name]]
  dict for {pin leaf} [dict get $cell pins] {
    attach [$inst findITerm $pin] [leaf_net $leaf]
  }
  lappend gates $inst
}

# inputs of the new registers and the changed inputs of old ones
foreach register [dict get $patch added] {
  set inst [find_inst [dict get $register name]]
  dict for {pin leaf} [dict get $register pins] {
    if {$pin eq "SE"} continue
    attach [$inst findITerm $pin] [leaf_net $leaf]
  }
}
set changed 0
foreach register [dict get $patch changed] {
  set inst [find_inst [dict get $register name]]
  dict for {pin leaf} [dict get $register pins] {
    attach [$inst findITerm $pin] [leaf_net $leaf]
  }
  incr changed
}

# outputs whose logic changed: the copied driver takes the net that the port's buffers read, and the old
# driver is left to the sweep below
if {[dict exists $patch outputs]} {
  foreach output [dict get $patch outputs] {
    set port [dict get $output port]
    set copied [$block findNet [safe_name $port]]
    if {$copied eq "NULL"} { error "eco: no copied driver of output $port" }
    set driver ""
    foreach iterm [$copied getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set bterm [$block findBTerm [odb_name $port]]
    if {$bterm eq "NULL"} { set bterm [$block findBTerm $port] }
    if {$bterm eq "NULL" || $driver eq ""} { error "eco: output $port cannot be driven again" }
    set net [$bterm getNet]
    while {1} {
      set source ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set source $iterm }
      }
      if {$source eq ""} { error "eco: output $port has no driver in the database" }
      set inst [$source getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} break
      set input [$inst findITerm A]
      set upstream [$input getNet]
      if {[llength [$upstream getITerms]] != 2 || [llength [$upstream getBTerms]]} break
      set net $upstream
    }
    if {[llength [$net getITerms]] != 2 && !([llength [$net getITerms]] == 1 && [llength [$net getBTerms]])} {
      error "eco: the net [$net getName] behind output $port has other loads"
    }
    touch $net
    set held [[$source getInst] isDoNotTouch]
    [$source getInst] setDoNotTouch 0
    $source disconnect
    [$source getInst] setDoNotTouch $held
    attach $driver $net
    if {[llength [$copied getITerms]]} { error "eco: the copied net of output $port has loads" }
    odb::dbNet_destroy $copied
    puts "eco: output $port driven again on [$net getName]"
  }
}

# inputs of release cells that a hand-written patch moves onto new logic
if {[dict exists $patch rewire]} {
  foreach entry [dict get $patch rewire] {
    attach [[find_inst [dict get $entry inst]] findITerm [dict get $entry pin]] [leaf_net [dict get $entry leaf]]
    puts "eco: [dict get $entry inst]/[dict get $entry pin] moved onto new logic"
  }
}

# gates that drive nothing any more
set removed {}
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    if {![dict exists $frozen [$inst getName]] || [kept $inst] || [$inst isDoNotTouch]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DLL|DHL|TAPCELL|FILLER)} [$master getName]]} continue
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} { incr used; continue }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} { incr used; break }
      }
    }
    if {$outputs && !$used} { lappend dead $inst }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    lappend removed [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isSpecial]} continue
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend nets $net }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
      } else {
        touch $net
      }
    }
  }
}

# first places: the mean of the placed cells and ports that each new cell shares a net with, repeated so that
# gates between new cells settle between their anchors
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set fresh [concat $added $gates]
set places [dict create]
foreach round {1 2 3 4 5 6 7 8} {
  foreach inst $fresh {
    set xs 0.0
    set ys 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
      set others [$net getITerms]
      # a net of many loads, such as a reset, counts by its driver alone
      if {[llength $others] > 16} {
        set others [lmap other $others { expr {[$other isOutputSignal] ? $other : [continue]} }]
      }
      foreach other $others {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {[dict exists $frozen [$peer getName]]} {
          lassign [centre $peer] x y
        } elseif {[dict exists $places [$peer getName]]} {
          lassign [dict get $places [$peer getName]] x y
        } else {
          continue
        }
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2}]
        set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count} { dict set places [$inst getName] [list [expr {$xs / $count}] [expr {$ys / $count}]] }
  }
}
set core [$block getCoreArea]
foreach inst $fresh {
  if {![dict exists $places [$inst getName]]} { error "eco: [$inst getName] shares no net with a placed cell" }
  lassign [dict get $places [$inst getName]] x y
  set x [expr {min(max(int($x), [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(int($y), [$core yMin]), [$core yMax] - 2000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# clocks from the existing tree: a new gate beside the nearest old gate of its clock, a new flop on the leaf of
# the nearest old flop of its clock, or behind its new gate
proc nearest {inst names} {
  lassign [centre $inst] x y
  set best ""
  set distance 1e18
  foreach name $names {
    lassign [centre [$::block findInst $name]] px py
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $name
    }
  }
  $::block findInst $best
}

set gate_sinks [dict create]
foreach register [dict get $patch added] {
  set inst [find_inst [dict get $register name]]
  set clock [dict get $register clock]
  if {[dict exists $clock gate]} {
    set net [[[find_inst [dict get $clock gate]] findITerm GCLK] getNet]
    dict lappend gate_sinks [dict get $clock gate] $inst
  } else {
    set peers [lmap name [dict get $clock peers] { odb_name $name }]
    set net [[[nearest $inst $peers] findITerm CLK] getNet]
  }
  attach [$inst findITerm CLK] $net
}

# scan enables from the nearest old scan flop or gate, since the port's net is buffered
set scan_flops {}
set old_gates {}
foreach inst [$block getInsts] {
  if {![dict exists $frozen [$inst getName]] || [kept $inst]} continue
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { lappend scan_flops [$inst getName] }
  if {[string match ICG* $master]} { lappend old_gates [$inst getName] }
}
foreach inst $added {
  if {[$inst findITerm SE] eq "NULL"} continue
  set peers [expr {[string match ICG* [[$inst getMaster] getName]] ? $old_gates : $scan_flops}]
  attach [$inst findITerm SE] [[[nearest $inst $peers] findITerm SE] getNet]
}

# leaf buffers behind the new gates
# The release's gated banks have a leaf buffer behind each gate, which the tree builder added. The new banks lie
# where their data is, spread over several rows, so each gate drives a clock buffer for each group of up to 16
# of its flops, taken west to east, placed at the group's centre.
set buffer_master [$tech_db findMaster BUFx8_ASAP7_75t_R]
dict for {name sinks} $gate_sinks {
  set gate [find_inst $name]
  set root [[$gate findITerm GCLK] getNet]
  set ordered [lmap entry [lsort -integer -index 0 [lmap flop $sinks { list [lindex [centre $flop] 0] $flop }]] {
    lindex $entry 1
  }]
  set groups [expr {([llength $ordered] + 15) / 16}]
  set size [expr {([llength $ordered] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $ordered [expr {$group * $size}] [expr {$group * $size + $size - 1}]]
    set label [safe_name "clkbuf_${name}_$group"]
    set buffer [odb::dbInst_create $block $buffer_master $label]
    set leaf [new_net [safe_name "clknet_${name}_$group"]]
    $leaf setSigType CLOCK
    attach [$buffer findITerm A] $root
    [$buffer findITerm Y] connect $leaf
    set xs 0
    set ys 0
    foreach flop $members {
      attach [$flop findITerm CLK] $leaf
      lassign [centre $flop] x y
      incr xs $x
      incr ys $y
    }
    $buffer setLocation [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}]
    $buffer setPlacementStatus PLACED
    lappend gates $buffer
  }
  $root setSigType CLOCK
}

# chains: the new scan flops west to east, shared evenly over the chains in the order of their strips, each
# placed ahead of the nearest flop of its chain
set members [dict create]
set rows {}
set file [open $::env(ECO_CHAINS)]
set heading [gets $file]
while {[gets $file line] >= 0} {
  lassign [split $line \t] chain position name kind
  lappend rows [list $chain $name $kind]
  if {$kind ne "inverted"} continue
  dict lappend members $chain $name
}
close $file
set ahead [dict create]
set strips {}
dict for {chain names} $members {
  set total 0.0
  foreach name $names { set total [expr {$total + [lindex [centre [$block findInst $name]] 0]}] }
  lappend strips [list [expr {$total / [llength $names]}] $chain]
}
set strips [lmap entry [lsort -real -index 0 $strips] { lindex $entry 1 }]
set new_flops {}
foreach inst $added {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend new_flops [list [lindex [centre $inst] 0] $inst] }
}
set new_flops [lmap entry [lsort -integer -index 0 $new_flops] { lindex $entry 1 }]
set total [llength $new_flops]
set start 0
set stitched [dict create]
foreach chain $strips index [lsort -integer [dict keys $members]] {
  set count [expr {$total / [llength $strips] + ($index < $total % [llength $strips] ? 1 : 0)}]
  foreach inst [lrange $new_flops $start [expr {$start + $count - 1}]] {
    set next [nearest $inst [dict get $members $chain]]
    set input [$next findITerm SI]
    set net [$input getNet]
    attach [$inst findITerm SI] $net
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [new_net [safe_name "[$inst getName]_QN"]]
      [$inst findITerm QN] connect $output
    }
    attach $input $output
    puts "eco: chain $chain, [$inst getName] ahead of [$next getName]"
    dict lappend ahead [$next getName] [$inst getName]
    dict incr stitched $chain
  }
  incr start $count
}

# the chain table with the new flops in their places
set file [open $build/chains.tsv w]
puts $file $heading
set position 0
set previous ""
foreach row $rows {
  lassign $row chain name kind
  if {$chain ne $previous} { set position 0 }
  set previous $chain
  if {[dict exists $ahead $name]} {
    foreach flop [dict get $ahead $name] {
      puts $file [join [list $chain $position $flop inverted] \t]
      incr position
    }
  }
  puts $file [join [list $chain $position $name $kind] \t]
  incr position
}
close $file

# only the new cells move
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]]} { $inst setPlacementStatus [dict get $frozen [$inst getName]] }
}
global_connect
check_placement
