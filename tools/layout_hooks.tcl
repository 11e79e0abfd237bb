# layout steps that take options of the layout program's own beyond OpenROAD's

# snap the routing tracks to the cell rows' grid
proc align_routing_tracks {} {
  align_tracks
}

# repair_design, with the nets of ports held by case analysis buffered too
proc repair_design_all_ports {args} {
  repair_design -case_ports {*}$args
}

# the failing paths of every scene, as JSON
proc write_failing_paths {file} {
  report_failing_paths -file $file
}
