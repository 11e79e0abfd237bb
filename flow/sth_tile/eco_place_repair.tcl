# repairs of the new paths alone, at placement, with every old cell untouched
source flow/sth_tile/scenes.tcl
source flow/sth_tile/reports.tcl
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]]} {
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
  }
}
estimate_parasitics -placement
read_constraints
# In shift mode the hub's request registers launch on the phase before a tile's and give its apb inputs about
# 1 ns inside it, where the tile's own budget leaves 5.5 ns. The release's read select took up to 0.76 ns at SS,
# so the new cones are repaired against 0.8 ns, and the hub keeps its timing.
foreach scene {SS_shift FF_shift} {
  set_mode $scene
  set_input_delay {*}[at_mean_arrival clk_scan] -max 9200 [get_ports -filter "direction == input" apb_*]
}
repair_design
repair_timing -setup
# a margin just under zero keeps the repair from padding every narrow hold path of the release
repair_timing -hold -hold_margin -0.01
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]]} {
    $inst setDoNotTouch [dict exists $untouchable [$inst getName]]
    $inst setPlacementStatus [dict get $frozen [$inst getName]]
  }
}
global_connect
check_placement
