# every net that the repairs or the patch touched loses its old wires
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]]} continue
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
global_route -end_incremental
detailed_route -output_drc $build/route_drc.rpt -verbose 1

set cells_added [expr {[llength [$block getInsts]] - [dict size $frozen] + [llength $removed]}]
puts "eco: $cells_added cells added, [llength $removed] removed, $changed registers changed, $rerouted nets rerouted"
puts "eco: chains [join [lmap {chain count} $stitched { format "%s+%s" $chain $count }] { }]"
set list [open $build/removed.txt w]
puts $list [join [lsort $removed] \n]
close $list

write_db $build/route.odb
write_def $build/route.def
