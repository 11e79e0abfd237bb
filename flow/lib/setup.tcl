# the caller sets design, sdc, and netlist or db; corner, layers, dont_use and the views of hardened blocks
# (block_lefs, and block_libs with %s for the corner) may be set too

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

set platform $::env(PLATFORM_DIR)
source $::env(LAYOUT_HOOKS)
if {![info exists corner]} { set corner SS }

# technology and cells of the three thresholds
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [expr {[info exists block_lefs] ? $block_lefs : {}}] {
  read_lef $lef
}

# one corner a session
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
# blocks' views after the kit's, which sets the units
foreach lib [expr {[info exists block_libs] ? $block_libs : {}}] {
  read_liberty [format $lib $corner]
}

if {[info exists db]} {
  read_db $db
} else {
  read_verilog $netlist
  link_design $design
}

foreach file $sdc {
  read_sdc $file
}

# wires
source $platform/setRC.tcl

# the platform bars its smallest cells for congestion; plain flops without a scan twin, falling-edge
# flops and latches are barred so that repairs keep every register scannable
set_dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* DHL* ICG*} \
                     [expr {[info exists dont_use] ? $dont_use : {}}]]

# a netlist has no tracks before its floorplan, which then sets the layers itself
if {[info exists layers] && [info exists db]} {
  set_routing_layers -signal [join $layers -] -clock [join $layers -]
}
