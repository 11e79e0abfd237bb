set db build/tile/final.odb
set corner $::env(CORNER)
set mode $::env(VIEW_MODE)
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/tile/views"}]
set view_sdc_from constraints/sth_tile.$mode.sdc
set view_sdc $views/modes/sth_tile.$mode.$corner.sdc
set view_lib $views/sth_tile_$corner.lib
set test_clock clk_scan
set test_pins {clk_scan}
if {$corner eq "SS"} {
  set view_lef $views/sth_tile.lef
}
set level_setup flow/sth_tile/routed.tcl
source flow/lib/views.tcl
