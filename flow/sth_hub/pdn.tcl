set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# hub cells: rails on M1 and M2, M5 straps up to the grid on M8 and M9
define_pdn_grid -name hub -voltage_domains CORE
add_pdn_stripe -grid hub -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid hub -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid hub -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid hub -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0 -extend_to_boundary

# The chain port buffers' bands, between the tiles' outer edges and the core's, take a thin M8 pair each, which the
# M9 straps feed where they cross it. A wide strap within about 1 um of a band leaves no room for its pair, so the
# wide straps stop 3 um short of the south band and 8 um short of the north one.
set core_height [expr {[[$block getCoreArea] dy] / double($unit)}]
set wide_straps [expr {int(floor(($core_height - 0.76 - 8.0 - 5.0) / 10.0)) + 1}]
add_pdn_stripe -grid hub -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 5.0 -number_of_straps $wide_straps \
  -extend_to_boundary
foreach offset [list 0.05 [expr {$core_height - 0.76}]] {
  add_pdn_stripe -grid hub -layer M8 -width 0.3 -spacing 0.1 -offset $offset -pitch 20.0 -number_of_straps 1 \
    -extend_to_boundary
}
add_pdn_connect -grid hub -layers {M1 M2}
add_pdn_connect -grid hub -layers {M2 M5}
# The stacks from M5 to M8 take at most four rows of cuts: their M6 pads would otherwise be as tall as the M8 strap,
# and M6 may be at most 0.64 um wide across its direction.
add_pdn_connect -grid hub -layers {M5 M8} -cut_pitch 0.114 -max_rows 4
add_pdn_connect -grid hub -layers {M8 M9} -cut_pitch 0.114

# tiles: M7 straps over each tile join its M6 supply pins to M8. The vias between M6 and M7 get a wider cut
# pitch, since the grid's own spacing breaks the V6 rule.
define_pdn_grid -name tile -macro -cells sth_tile -grid_over_boundary -halo 0.27 -voltage_domains CORE
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.96 -pitch 5.4 -offset 1.0
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid tile -layers {M7 M8}

pdngen

# bumps on a 50 um array about the die's centre, VDD and VSS alternating, each fed over a 16 um pad at points
# on the M9 straps of its net; the list goes to the sign-off configuration as the grid's sources
set bump_pitch 50.0
set pad 16.0
set die [$block getDieArea]
set width [expr {[$die dx] / double($unit)}]
set height [expr {[$die dy] / double($unit)}]
set columns [expr {int(floor(($width - $pad) / $bump_pitch)) + 1}]
set lines [expr {int(floor(($height - $pad) / $bump_pitch)) + 1}]
set x0 [expr {[$die xMin] / double($unit) + ($width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {[$die yMin] / double($unit) + ($height - ($lines - 1) * $bump_pitch) / 2}]

set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      dict lappend straps $name [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $unit}]
    }
  }
}

set bumps [open $build/bumps.tsv w]
set sources [open $build/bump_sources.toml w]
puts $bumps "net\tx_um\ty_um"
set feeds [dict create VDD {} VSS {}]
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($line + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $bump_pitch}]
    set y [expr {$y0 + $line * $bump_pitch}]
    puts $bumps [format "%s\t%.3f\t%.3f" $net $x $y]
    set under 0
    foreach strap [lsort -real -unique [dict get $straps $net]] {
      if {abs($strap - $x) > $pad / 2 - 0.8} continue
      foreach offset {-6.0 -2.0 2.0 6.0} {
        dict lappend feeds $net [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
      }
      incr under
    }
    if {!$under} { error [format "no M9 strap of %s under the bump at %.1f, %.1f" $net $x $y] }
  }
}
foreach net {VDD VSS} {
  puts $sources "sources.$net = \[\n  [join [dict get $feeds $net] ",\n  "],\n\]"
}
close $bumps
close $sources
puts [format "bumps: %d by %d at %.0f um, first at %.3f, %.3f um" $columns $lines $bump_pitch $x0 $y0]
