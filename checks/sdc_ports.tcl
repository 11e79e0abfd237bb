# A mode's SDC is run here in a plain tclsh, against the netlist's port list, and each clock, port budget, false
# path and constant that names a port is printed as one line. Cells and pins inside the design stand for nothing.
# A command that is not known stops the run, so that no constraint is passed over in silence.

lassign $argv port_file sdc_file

set ports {}
set file [open $port_file]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} { dict set ports {*}$line }
}
close $file

set clock_roots {}

proc take_option {name} {
  upvar args args
  set at [lsearch -exact $args $name]
  if {$at < 0} { return "" }
  set value [lindex $args $at+1]
  set args [lreplace $args $at $at+1]
  return $value
}

proc take_flag {name} {
  upvar args args
  set at [lsearch -exact $args $name]
  if {$at < 0} { return 0 }
  set args [lreplace $args $at $at]
  return 1
}

proc objects {kind list} {
  set found {}
  foreach item [concat {*}$list] {
    if {[string match $kind:* $item]} { lappend found [string range $item [string length $kind:] end] }
  }
  return $found
}

# object queries
proc get_ports {args} {
  set filter [take_option -filter]
  take_flag -quiet
  set direction ""
  if {$filter ne ""} {
    if {![regexp {^direction\s*==\s*(input|output|inout)$} [string trim $filter] -> direction]} {
      error "get_ports: filter $filter is not read here"
    }
  }
  set found {}
  foreach pattern [concat {*}$args] {
    dict for {name port_direction} $::ports {
      if {$direction ne "" && $port_direction ne $direction} continue
      if {[string match $pattern $name] || $pattern eq $name} { lappend found port:$name }
    }
  }
  return [lsort -unique $found]
}

proc all_inputs {} { get_ports -filter "direction == input" * }
proc all_outputs {} { get_ports -filter "direction == output" * }

proc get_clocks {args} {
  take_flag -quiet
  set found {}
  foreach pattern [concat {*}$args] {
    foreach name [dict keys $::clock_roots] {
      if {[string match $pattern $name]} { lappend found clock:$name }
    }
  }
  return [lsort -unique $found]
}

proc all_clocks {} { lmap name [dict keys $::clock_roots] { string cat clock: $name } }
proc get_cells {args} { return [list cell:[join $args]] }
proc get_pins {args} { return [list pin:[join $args]] }
proc get_nets {args} { return [list net:[join $args]] }

# The budget helper of the sign-off SDCs measures the layout; the clock alone matters here.
proc at_mean_arrival {clock} { list -clock $clock }

# a view holds each tile as a macro, never as a module
proc get_property {object property} {
  if {$property ne "is_hierarchical"} { error "get_property $property is not read by this check" }
  return 0
}

# clocks
proc create_clock {args} {
  set name [take_option -name]
  take_option -period
  take_option -waveform
  take_flag -add
  set source [objects port $args]
  if {[llength $source] != 1} { error "create_clock $name: no single port" }
  if {$name eq ""} { set name [lindex $source 0] }
  dict set ::clock_roots $name [lindex $source 0]
  puts "clock $name [lindex $source 0]"
}

proc create_generated_clock {args} {
  set name [take_option -name]
  set source [take_option -source]
  set master [take_option -master_clock]
  foreach option {-divide_by -multiply_by -edges -edge_shift -duty_cycle} { take_option $option }
  foreach flag {-combinational -invert -add} { take_flag $flag }
  if {$master ne ""} {
    set root [dict get $::clock_roots $master]
  } else {
    set source_port [objects port [list $source]]
    set masters [dict keys [dict filter $::clock_roots value $source_port]]
    if {[llength $source_port] != 1 || ![llength $masters]} { error "create_generated_clock $name: no master" }
    set root [lindex $source_port 0]
  }
  dict set ::clock_roots $name $root
  puts "clock $name $root"
  foreach port [objects port $args] {
    if {[dict get $::ports $port] eq "output"} { puts "generated $port $name" }
  }
}

# port budgets
proc port_delay {kind arguments} {
  set args $arguments
  set clock [take_option -clock]
  take_option -reference_pin
  foreach flag {-max -min -add_delay -clock_fall -rise -fall -network_latency_included -source_latency_included} {
    take_flag $flag
  }
  if {$clock eq ""} { error "set_${kind}_delay without a clock" }
  set clock [lindex [concat [objects clock [list $clock]] $clock] 0]
  foreach port [objects port [lrange $args 1 end]] { puts "$kind $port $clock" }
}

proc set_input_delay {args} { port_delay input $args }
proc set_output_delay {args} { port_delay output $args }

# exceptions; those between clocks or through pins leave the ports' checks as they are
proc set_false_path {args} {
  set kind both
  if {[take_flag -setup]} { set kind setup }
  if {[take_flag -hold]} { set kind hold }
  set from [take_option -from]
  set to [take_option -to]
  set through [take_option -through]
  if {$through ne ""} return
  if {$to eq ""} { foreach port [objects port [list $from]] { puts "false $kind from $port" } }
  if {$from eq ""} { foreach port [objects port [list $to]] { puts "false $kind to $port" } }
}

proc set_case_analysis {value objects} {
  foreach port [objects port [list $objects]] { puts "constant $port" }
}

foreach command {set_clock_uncertainty set_timing_derate set_driving_cell set_load set_clock_groups
                 set_propagated_clock set_input_transition set_max_transition set_max_fanout set_clock_latency
                 set_max_delay set_min_delay set_clock_transition} {
  proc $command {args} {}
}

rename source tcl_source
proc source {file} {
  if {[file tail $file] eq "sdc.tcl" && [file tail [file dirname $file]] eq "signoff"} return
  uplevel #0 [list tcl_source $file]
}

rename unknown tcl_unknown
proc unknown {args} { error "[lindex $args 0] is not read by this check" }

tcl_source $sdc_file
