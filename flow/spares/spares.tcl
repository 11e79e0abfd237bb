# Spare clusters and decap (release 1.3, doc/plan.rst, Spare cells and decap), shared by both levels.
# The caller has read a routed database without fill and started an incremental global route.

# each cluster's cells and the tie that holds each input, from flow/spares/mix.tsv, which the spare check reads too
set spare_mix {}
set spare_ties {}
set handle [open flow/spares/mix.tsv]
foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
  lassign [split $line \t] kind master count tie
  if {$tie eq "-"} {
    dict set spare_ties [string range $kind 3 end] $master
  } else {
    lappend spare_mix $kind $master $count $tie
  }
}
close $handle

# Creates the clusters of a file of lines "name x y" (database units), each cell placed near its centre in a
# block of four rows, every input on its tie, no output connected, every cell dont_touch. Returns the cells.
proc spares_create {file} {
  set block [ord::get_db_block]
  set tech_db [ord::get_db]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set created {}
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  foreach line $lines {
    lassign [split $line \t] cluster cx cy
    set cells {}
    # the ties first, so that their nets exist
    set nets [dict create]
    dict for {tie master} $::spare_ties {
      set inst [odb::dbInst_create $block [$tech_db findMaster $master] spare_${cluster}_tie$tie]
      set net [odb::dbNet_create $block spare_${cluster}_$tie]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
      }
      dict set nets $tie $net
      lappend cells $inst
    }
    foreach {kind master count tie} $::spare_mix {
      set lib_master [$tech_db findMaster $master]
      if {$lib_master eq "NULL"} { error "spares: no master $master" }
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $lib_master spare_${cluster}_$kind$index]
        foreach iterm [$inst getITerms] {
          if {[$iterm isSpecial] || ![$iterm isInputSignal]} continue
          $iterm connect [dict get $nets $tie]
        }
        lappend cells $inst
      }
    }
    # a cluster inside a placement region joins it, since the legalizer keeps other cells out of regions
    set home NULL
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {[$box xMin] <= $cx && $cx <= [$box xMax] && [$box yMin] <= $cy && $cy <= [$box yMax]} { set home $region }
      }
    }
    if {$home ne "NULL"} {
      foreach inst $cells { $home addInst $inst }
    }

    # four rows around the centre, each cell after the last in its row, each row centred
    set rows {{} {} {} {}}
    set widths {0 0 0 0}
    foreach inst $cells {
      set row 0
      for {set r 1} {$r < 4} {incr r} {
        if {[lindex $widths $r] < [lindex $widths $row]} { set row $r }
      }
      lset rows $row [concat [lindex $rows $row] [list $inst]]
      lset widths $row [expr {[lindex $widths $row] + [[$inst getMaster] getWidth]}]
    }
    foreach members $rows width $widths row {0 1 2 3} {
      set x [expr {$cx - $width / 2}]
      set y [expr {$cy + ($row - 2) * $row_height + $row_height / 2}]
      foreach inst $members {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        lappend created $inst
        incr x [[$inst getMaster] getWidth]
      }
    }
  }
  return $created
}

# Legalizes the new cells with every other cell locked where it is.
proc spares_legalize {fresh} {
  set block [ord::get_db_block]
  set keep [dict create]
  foreach inst $fresh { dict set keep [$inst getName] 1 }
  set status [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $keep [$inst getName]]} continue
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} { $inst setPlacementStatus [dict get $status [$inst getName]] }
  }
  global_connect
  check_placement
}

# the markers of the router's checker, as boxes in database units
proc spares_markers {report} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set handle [open $report]
  set text [read $handle]
  close $handle
  set boxes {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline \
      {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $text] {
    lappend boxes [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $units)} }]
  }
  set count [regexp -all {violation type:} $text]
  if {$count != [llength $boxes]} { error "spares: $report holds $count markers and [llength $boxes] boxes" }
  return $boxes
}

# Decap in the gaps, the widest first, plain filler in what is left of each gap (the narrowest decap is four
# sites wide); then any decap that the router's checker marks is taken out again, round by round, until no
# marker is left, and its place gets plain filler too. Every filler takes its neighbours' threshold.
proc spares_decap {build} {
  set block [ord::get_db_block]
  set masters {}
  foreach size {10 6 4 2 1} { lappend masters DECAPx${size}_ASAP7_75t_* }
  filler_placement -prefix FILL_ [concat $masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}]

  # no decap within 1 um of a spare, whose M1 pins a metal change must reach
  set spares {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { lappend spares [$inst getBBox] }
  }
  set cleared 0
  foreach inst [$block getInsts] {
    if {![string match DECAP* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach spare $spares {
      if {[$box xMin] < [$spare xMax] + 1000 && [$spare xMin] - 1000 < [$box xMax] &&
          [$box yMin] < [$spare yMax] && [$spare yMin] < [$box yMax]} {
        odb::dbInst_destroy $inst
        incr cleared
        break
      }
    }
  }
  puts "spares: $cleared decap cells beside spares taken out"

  set round 0
  while {1} {
    incr round
    drt::check_drc -output_file $build/decap_drc_$round.rpt
    set boxes [spares_markers $build/decap_drc_$round.rpt]
    if {![llength $boxes]} break
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match DECAP* [[$inst getMaster] getName]]} continue
      set box [$inst getBBox]
      foreach marker $boxes {
        lassign $marker x0 y0 x1 y1
        # a marker on the cell's edge or within 100 nm of it
        if {[$box xMin] - 100 <= $x1 && $x0 <= [$box xMax] + 100 && [$box yMin] - 100 <= $y1 && $y0 <= [$box yMax] + 100} {
          odb::dbInst_destroy $inst
          incr removed
          break
        }
      }
    }
    puts "spares: decap round $round, [llength $boxes] markers, $removed decap cells taken out"
    if {!$removed} { error "spares: [llength $boxes] markers that no decap cell touches, in $build/decap_drc_$round.rpt" }
    if {$round >= 6} { error "spares: markers left after $round rounds" }
  }
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement
  set count 0
  set area 0.0
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match DECAP* [$master getName]]} continue
    incr count
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  puts [format "spares: %d decap cells, %.2f um2" $count $area]
  return $count
}

# The spare list: one line a spare cell, with its place, cluster, tie net and dont_touch flag.
proc spares_write_list {file} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set handle [open $file w]
  puts $handle [join {instance master x_um y_um cluster tie_net dont_touch} \t]
  foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getInsts]] {
    if {![regexp {^spare_(c\d+)_} [$inst getName] -> cluster]} continue
    lassign [$inst getLocation] x y
    set ties {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} continue
      if {[$iterm isInputSignal] || [string match *tie* [$inst getName]]} {
        lappend ties [[$iterm getNet] getName]
      }
    }
    puts $handle [join [list [$inst getName] [[$inst getMaster] getName] \
      [format %.3f [expr {double($x) / $units}]] [format %.3f [expr {double($y) / $units}]] $cluster \
      [join [lsort -unique $ties] ,] [$inst isDoNotTouch]] \t]
  }
  close $handle
}
