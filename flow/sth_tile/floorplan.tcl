set netlist build/tile/synth.v
source flow/sth_tile/setup.tcl
source flow/lib/pins.tcl

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# outline from the netlist, each plain flop counted at its scan twin's area
set scan_twins {{^DFFHQNx(\d+)_ASAP7_75t_(R|L|SL)$} SDFHx%s_ASAP7_75t_%s}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach {plain format} $scan_twins {
    set groups [lrange [regexp -inline $plain [$master getName]] 1 end]
    if {[llength $groups]} { set master [[ord::get_db] findMaster [format $format {*}$groups]] }
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($unit * $unit)}]
}
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($unit)}]
set row_height [expr {[$site getHeight] / double($unit)}]
set utilization 0.52
set core_height [expr {sqrt($cell_area / $utilization / 2.0)}]
set rows [expr {int(round($core_height / $row_height))}]
set sites [expr {int(round(2.0 * $rows * $row_height / $site_width))}]
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space 1.08
source $platform/openRoad/make_tracks.tcl
align_routing_tracks
set_routing_layers -signal [join $layers -] -clock [join $layers -]
set die [$block getDieArea]
set width [expr {[$die dx] / double($unit)}]
set height [expr {[$die dy] / double($unit)}]
puts [format "outline: %.1f um2 of cells with scan flops, core %d rows of %d sites, die %.3f x %.3f um" \
  $cell_area $rows $sites $width $height]

# chain pins on the outer edge: head c on M5 beside tail c on M3, controls at the centre
set heads [ports_in_order clus_head*]
set tails [ports_in_order clus_tail*]
set controls [ports_in_order {clus_scan_en clus_shift_clk clus_capture}]
set margin 2.5
set centre_gap 2.4
set count [llength $heads]
set pitch [expr {($width - 2 * $margin - $centre_gap) / $count}]
for {set chain 0} {$chain < $count} {incr chain} {
  set x [expr {$margin + $chain * $pitch + ($chain >= $count / 2 ? $centre_gap : 0.0)}]
  place_pin_row [list [lindex $heads $chain]] M5 top $x $x
  place_pin_row [list [lindex $tails $chain]] M3 top [expr {$x + $pitch / 2}] [expr {$x + $pitch / 2}]
}
place_pin_row $controls M5 top [expr {$width / 2 - 0.6}] [expr {$width / 2 + 0.6}]

# spine edge: clocks and resets at the centre, the stream in the middle third, then apb, configuration,
# status and scan, inputs to the west and outputs to the east
set third [expr {$width / 3}]
place_pin_row [ports_in_order {rst_strm_n clk_strm clk_shift clk_apb clk_scan rst_apb_n}] M5 bottom \
  [expr {$width / 2 - 2.5}] [expr {$width / 2 + 2.5}]
place_pin_row [ports_in_order {strm_in_valid strm_in_sop strm_in_data*}] M5 bottom $third [expr {$width / 2 - 3.5}]
place_pin_row [ports_in_order {strm_out_valid strm_out_sop strm_out_data*}] M5 bottom [expr {$width / 2 + 3.5}] [expr {2 * $third}]
set west {}
set east {}
set chains [llength [ports_in_order scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain < $chains / 2} {
    lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend east "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
lappend west {*}[ports_in_order {test_mode scan_en cfg_mode cfg_enable cfg_width* cfg_offset* cfg_update shift_slot
                                 apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set east [concat [ports_in_order {apb_prdata* apb_pready apb_pslverr cfg_ack sts_fail sts_error sts_pending}] $east]
place_pin_row $west M5 bottom $margin [expr {$third - 1.0}]
place_pin_row $east M5 bottom [expr {2 * $third + 1.0}] [expr {$width - $margin}]

set unplaced [lsearch -all -inline [lmap bterm [$block getBTerms] {
  expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : ""}
}] ?*]
if {[llength $unplaced]} { error "ports without a place: $unplaced" }

# scan flops in place of the plain ones
set scan_enable scan_en
set scan_keep {}
set gate_keep {*u_cell}
source flow/lib/scan_swap.tcl

# head band: head and tail registers, cluster controls, phase shifter and first compactor level,
# with the ring registers that feed the phase shifter
set registers [lmap cell [all_registers -cells] { get_full_name $cell }]
proc module_of {name} { lindex [split $name .] 0 }
proc cell_names {cells} { lsearch -all -inline -not [lmap cell $cells { get_full_name $cell }] {} }
set head_registers [cell_names [get_fanin -to [get_ports {clus_head* clus_scan_en clus_capture}] -startpoints_only -only_cells]]
set tail_registers [cell_names [get_fanout -from [get_ports clus_tail*] -endpoints_only -only_cells]]
set band [concat $head_registers $tail_registers]
set modules [lsort -unique [lmap name $band { module_of $name }]]
set shifter [cell_names [get_fanin -to [lmap name $head_registers { get_pins $name/D }] -only_cells]]
set compactor [cell_names [get_fanout -from [lmap name $tail_registers { get_pins $name/QN }] -only_cells]]
foreach name [concat $shifter $compactor] {
  if {[lsearch -exact $registers $name] < 0 || [module_of $name] in $modules} { lappend band $name }
}
set band [lsort -unique $band]

set band_area 0.0
foreach name $band {
  set master [[$block findInst $name] getMaster]
  set band_area [expr {$band_area + [$master getWidth] * [$master getHeight] / double($unit * $unit)}]
}
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($unit)}]
set band_density 0.55
set band_rows [expr {int(ceil($band_area / $band_density / $core_width / $row_height))}]
set region [odb::dbRegion_create $block head_band]
odb::dbBox_create $region [$core xMin] [expr {[$core yMax] - round($band_rows * $row_height * $unit)}] [$core xMax] [$core yMax]
foreach name $band {
  $region addInst [$block findInst $name]
}
puts [format "head band: %d cells, %.1f um2, %d rows" [llength $band] $band_area $band_rows]

# taps, at most 30 um from any cell along its row
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# port registers in chain order
# Head registers take the four top rows and tail registers the four below, each under its own pin, so that the
# band keeps the chains' order. A scan flop is about three pin pairs wide, hence four rows each. They stay FIRM
# through the first placement, which builds the phase shifter and compactor around them.
set port_rows 4
set rows_by_y [lsort -integer -decreasing -index 0 [lmap row [$block getRows] { list [[$row getBBox] yMin] $row }]]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { dict lappend taken [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] }
}
set site_dbu [$site getWidth]
foreach {kind ports first} [list head $heads 0 tail $tails $port_rows] {
  set cursor {}
  set chain 0
  foreach port $ports {
    if {$kind eq "head"} {
      set register [cell_names [get_fanin -to [get_ports $port] -startpoints_only -only_cells]]
    } else {
      set register [cell_names [get_fanout -from [get_ports $port] -endpoints_only -only_cells]]
    }
    set inst [$block findInst [lindex $register 0]]
    set row_index [expr {$first + $chain % $port_rows}]
    lassign [lindex $rows_by_y $row_index] row_y row
    set row_box [$row getBBox]
    set cell_width [[$inst getMaster] getWidth]
    set x [expr {[[[$block findBTerm $port] getBBox] xMin] - $cell_width / 2}]
    set x [expr {max([$row_box xMin] + (($x - [$row_box xMin]) / $site_dbu) * $site_dbu, [$row_box xMin])}]
    if {[dict exists $cursor $row_index]} { set x [expr {max($x, [dict get $cursor $row_index])}] }
    set moved 1
    while {$moved} {
      set moved 0
      foreach span [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] {
        lassign $span low high
        if {$low < $x + $cell_width && $high > $x} {
          set x $high
          set moved 1
        }
      }
    }
    if {$x + $cell_width > [$row_box xMax]} { error "no room for the $kind register of $port in row $row_index" }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    dict set cursor $row_index [expr {$x + $cell_width}]
    incr chain
  }
}

# power grid: rails on M1 and M2, straps on M5 and M6, supply pins on the M6 straps
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} { error "supply $net is not in one piece" }
}

write_db $build/floorplan.odb
write_def $build/floorplan.def
