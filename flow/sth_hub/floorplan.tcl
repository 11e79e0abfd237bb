if {![info exists netlist]} { set netlist build/hub/synth.v }
source flow/sth_hub/setup.tcl
source flow/lib/pins.tcl

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc microns {value} { expr {$value / double($::unit)} }
proc dbu {value} { expr {int(round($value * $::unit))} }

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# tiles by the number in their name
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_tile(\d)$} [$inst getName] -> index]} {
    dict set tiles $index $inst
  }
}
if {[dict size $tiles] != 8} { error "found [dict size $tiles] tiles, not 8" }
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]

# the hub's own cells, each plain flop counted at its scan twin's area
set scan_twins {{^DFFHQNx(\d+)_ASAP7_75t_(R|L|SL)$} SDFHx%s_ASAP7_75t_%s}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  foreach {plain format} $scan_twins {
    set groups [lrange [regexp -inline $plain [$master getName]] 1 end]
    if {[llength $groups]} { set master [[ord::get_db] findMaster [format $format {*}$groups]] }
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# outline: two rows of tiles about the spine, with the west column sized for the hub's own cells
set spine 12.0
set channel 4.0
set edge 2.0
set utilization 0.52
set tile_rows [expr {int(ceil($tile_height / $row_height))}]
# channels are at most their width, so the spine takes the whole rows that fit
set spine_rows [expr {int(floor($spine / $row_height + 1e-6))}]

# Between each tile's outer edge and the die edge lie three rows for the chain port buffers, and a row left empty
# beside the tile. They take their height from the edge, so the tiles keep their places.
set band_rows 4
set band [expr {$band_rows * $row_height}]
set outer_space [expr {$edge - $band}]
set rows [expr {2 * $tile_rows + $spine_rows + 2 * $band_rows}]
set column [expr {int(ceil($cell_area / $utilization / ($rows * $row_height) / $site_width)) * $site_width}]

# place_macro puts a tile's pins on the M3 and M5 tracks, so tiles step by a whole number of their common pitch
proc gcd {a b} { expr {$b ? [gcd $b [expr {$a % $b}]] : $a} }
set tech [[ord::get_db] getTech]
set pitch_m3 [[$tech findLayer M3] getPitch]
set pitch_m5 [[$tech findLayer M5] getPitch]
set grid [microns [expr {$pitch_m3 * $pitch_m5 / [gcd $pitch_m3 $pitch_m5]}]]
set tile_step [expr {ceil(($tile_width + $channel) / $grid) * $grid}]
set core_width [expr {$column + $channel + $grid + 3 * $tile_step + $tile_width + $grid}]
set sites [expr {int(ceil($core_width / $site_width))}]
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space [list $outer_space $outer_space $edge $edge]
source $platform/openRoad/make_tracks.tcl
align_routing_tracks
set_routing_layers -signal [join $layers -] -clock [join $layers -]

set die [$block getDieArea]
set core [$block getCoreArea]
set column_east [expr {[microns [$core xMin]] + $column}]
puts [format "outline: hub cells %.1f um2 with scan flops, west column %.2f um, tile %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $column $tile_width $tile_height [microns [$die dx]] [microns [$die dy]]]

# north row T0 to T3 from the west, south row T7 to T4 mirrored, outer edges a band inside the core's edges
set die_west [microns [$die xMin]]
set first [expr {$die_west + ceil(($column_east + $channel - $die_west) / $grid) * $grid}]
dict for {index tile} $tiles {
  set slot [expr {$index < 4 ? $index : 7 - $index}]
  set x [expr {$first + $slot * $tile_step}]
  if {$index < 4} {
    set y [expr {[microns [$core yMax]] - $band - $tile_rows * $row_height}]
    set orient R0
  } else {
    set y [expr {[microns [$core yMin]] + $band}]
    set orient MX
  }
  place_macro -macro_name [$tile getName] -location [list $x $y] -orientation $orient
  $tile setPlacementStatus FIRM
}

# the spine between the rows, and a check that snapping kept the channels
set spine_low 0
set spine_high [$core yMax]
dict for {index tile} $tiles {
  set box [$tile getBBox]
  if {$index < 4} {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  } else {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  }
  if {[$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] || [$box yMin] < [$core yMin]} {
    error "[$tile getName] lies outside the core"
  }
}
set spine_width [microns [expr {$spine_high - $spine_low}]]
if {$spine_width > $spine + 1e-3 || $spine_width < $spine - $row_height} {
  error [format "spine of %.3f um, not the whole rows under %.1f um" $spine_width $spine]
}
puts [format "spine: %.3f to %.3f um" [microns $spine_low] [microns $spine_high]]

# channels west of each tile hold no cells
dict for {index tile} $tiles {
  set box [$tile getBBox]
  set slot [expr {$index < 4 ? $index : 7 - $index}]
  if {$slot == 0} {
    set west [dbu $column_east]
  } else {
    set west [[[dict get $tiles [expr {$index < 4 ? $index - 1 : $index + 1}]] getBBox] xMax]
  }
  if {[microns [expr {[$box xMin] - $west}]] < $channel - 0.001} {
    error "channel west of [$tile getName] is under $channel um"
  }
  odb::dbBlockage_create $block $west [$box yMin] [$box xMin] [$box yMax]
}

# chain pins on the die edge straight outside the tile's own, on the same layer, so they keep chain order
set chain_pins 0
dict for {index tile} $tiles {
  set edge_y [microns [expr {$index < 4 ? [$die yMax] : [$die yMin]}]]
  foreach iterm [$tile getITerms] {
    set mterm [$iterm getMTerm]
    if {![string match clus_* [$mterm getName]] || [$iterm getNet] eq "NULL"} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    foreach bterm [[$iterm getNet] getBTerms] {
      place_pin -pin_name [$bterm getName] -layer [$layer getName] \
        -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] $edge_y] -force_to_die_boundary
      incr chain_pins
    }
  }
}
puts "chain pins: $chain_pins"

# west edge: the stream at the spine's height, clk_strm between its halves, apb above and test below
set low [expr {[microns [expr {$spine_low - [$die yMin]}]] + 0.5}]
set high [expr {[microns [expr {$spine_high - [$die yMin]}]] - 0.5}]
set middle [expr {($low + $high) / 2}]
place_pin_row [ports_in_order {strm_out_valid strm_out_sop strm_out_data*}] M4 left $low [expr {$middle - 0.4}]
place_pin_row [ports_in_order clk_strm] M4 left $middle $middle
place_pin_row [ports_in_order {strm_in_valid strm_in_sop strm_in_data*}] M4 left [expr {$middle + 0.4}] $high
place_pin_row [ports_in_order {clk_apb rst_apb_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*
                               apb_prdata* apb_pready apb_pslverr}] \
  M4 left [expr {$high + 2.0}] [expr {[microns [$die dy]] - $edge - 2.0}]
place_pin_row [ports_in_order {test_ph0_out test_so* test_si* test_scan_en test_mode clk_test rst_strm_n}] \
  M4 left [expr {$edge + 2.0}] [expr {$low - 2.0}]

set unplaced [lsearch -all -inline [lmap bterm [$block getBTerms] {
  expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : ""}
}] ?*]
if {[llength $unplaced]} { error "ports without a place: $unplaced" }

# scan flops in place of the plain ones, but for the phase generator's two
set scan_enable test_scan_en
set scan_keep {u_phase_gen.q0* u_phase_gen.q1*}
set gate_keep {}
source flow/lib/scan_swap.tcl

# Registers go to their places by regions, after the swap, which makes new instances. The station's take a
# fence at the spine's east end. The others stay in the west column, and so does their logic, which the placer
# otherwise spreads into the spine's first 50 um, where every one of its nets crosses the spine's mouth. Only the
# gates that the tiles or the station's registers feed, the read OR bus and the station's output inverters among
# them, are left free to spread along the spine.
set free_cells [dict create]
set sources [get_pins -of_objects [get_cells {u_tile* u_station.*}] -filter "direction == output"]
foreach cell [get_fanout -from $sources -only_cells] {
  dict set free_cells [string map {\\ {}} [get_full_name $cell]] 1
}
set station_length 6.0
set station [odb::dbRegion_create $block station]
odb::dbBox_create $station [expr {[$core xMax] - [dbu $station_length]}] $spine_low [$core xMax] $spine_high
set column_region [odb::dbRegion_create $block west_column]
$column_region setRegionType INCLUSIVE
odb::dbBox_create $column_region [$core xMin] [$core yMin] [dbu $column_east] [$core yMax]
set members [dict create station 0 west_column 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set register [regexp {^(SDF|DFF)} [$master getName]]
  if {[string match u_station.* [$inst getName]]} {
    if {$register} { $station addInst $inst }
  } elseif {$register || ![dict exists $free_cells [string map {\\ {}} [$inst getName]]]} {
    $column_region addInst $inst
  }
  if {[$inst getRegion] ne "NULL"} { dict incr members [[$inst getRegion] getName] }
}
if {![dict get $members station] || ![dict get $members west_column]} { error "regions left empty: $members" }
puts "regions: $members"

# rows stop at the channels and a row short of the tiles' long edges, whose rails would lie on the tiles
cut_rows -halo_width_x $channel -halo_width_y $row_height
source flow/sth_hub/taps.tcl

source flow/sth_hub/pdn.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
