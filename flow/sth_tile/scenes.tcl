# Repairs after the tree see both modes at the slow and the fast corner. The session was opened at the slow
# corner alone, so the fast libraries are read here, and each scene names its own libraries.

set libraries {}
foreach scene_corner {SS FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      dict lappend libraries $scene_corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $scene_corner]
    }
  }
}
set barred [lsort -unique [lmap cell [get_lib_cells */*] {
  if {![get_property $cell dont_use]} continue
  get_name $cell
}]]
foreach file [dict get $libraries FF] {
  read_liberty $file
}
set_dont_use $barred

# scenes before any constraints, so that mean arrivals are taken at both corners
# Each scene is a mode of its own, as in sign-off, which reads the constraints once for each corner. Port budgets
# then count from each corner's own mean arrival; with both corners in one mode they counted from one register
# for both, and the port paths' hold at the fast corner looked 14 ps better than sign-off found it.
set scenes {}
foreach mode {func shift} {
  foreach scene_corner {SS FF} {
    set scene ${scene_corner}_$mode
    set_mode $scene
    define_scene $scene -mode $scene -liberty [dict get $libraries $scene_corner]
    lappend scenes $scene
  }
}

# Port budgets count from the trees' mean arrival, taken when the constraints are read, so they are read again
# whenever the wires are estimated or extracted anew.
proc read_constraints {} {
  set ::clock_tree_built 1
  foreach scene $::scenes {
    read_sdc -mode $scene constraints/sth_tile.[lindex [split $scene _] 1].sdc
  }
  foreach scene [lreverse $::scenes] {
    set_mode $scene
    set_propagated_clock [all_clocks]
  }
}
