set db build/hub/final.odb
set corner $::env(CORNER)
set mode $::env(VIEW_MODE)
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/hub/views"}]
set view_sdc_from constraints/sth_hub.$mode.sdc
set view_sdc $views/modes/sth_hub.$mode.$corner.sdc
set view_lib $views/sth_hub_$corner.lib
set test_clock clk_test
set test_pins {clk_test test_ph0_out}
if {$corner eq "SS"} {
  set view_lef $views/sth_hub.lef
}
if {[info exists ::env(TILE_VIEWS)]} { set tile_views $::env(TILE_VIEWS) }
set level_setup flow/sth_hub/routed.tcl
source flow/lib/views.tcl
