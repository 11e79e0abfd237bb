proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

set design sth_hub
set build build/hub
if {![info exists tile_views]} { set tile_views build/tile/views }
set platform $::env(PLATFORM_DIR)
source $::env(LAYOUT_HOOKS)
if {![info exists corner]} { set corner SS }
if {![info exists sdc]} { set sdc constraints/sth_hub.func.sdc }

# signals up to M7; M8 and M9 carry the supply grid
set layers {M2 M7}

# technology, cells of the three thresholds and the tile's abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $tile_views/sth_tile.lef

# one corner a session, the tile's view after the kit's so that the kit sets the units
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_liberty $tile_views/sth_tile_$corner.lib

if {[info exists db]} {
  read_db $db
} else {
  read_verilog $netlist
  link_design $design
}

foreach file $sdc {
  read_sdc $file
}

# wires; M8 and M9 get values for the grid, which the platform leaves without resistance
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# as in the tile: no smallest cells, and every register stays scannable
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* DHL* ICG*}
set_dont_use $barred

if {[info exists db]} {
  set_routing_layers -signal [join $layers -] -clock [join $layers -]
}
