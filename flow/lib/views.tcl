# One corner a session: with several corners loaded, every view would get the slow clock-to-output.
# The drivers of the constraints are left out, since the parent level drives these ports itself.
# Each mode is written in a session of its own from its own constraints, func first. The shift session then adds
# its arcs of the test clock to the func view, so that the func arcs stay exactly as the func constraints give them.

set text [read [set file [open $view_sdc_from]]]
close $file
file mkdir [file dirname $view_sdc]
set file [open $view_sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* [string trim $line]]} { puts $file $line }
}
close $file
set sdc [list $view_sdc]

source $level_setup

set mode_lib [file dirname $view_sdc]/[file rootname [file tail $view_lib]].$mode.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $mode_lib
if {$mode eq "func" && [info exists view_lef]} {
  write_abstract_lef -bloat_occupied_layers $view_lef
}
if {$mode eq "func"} { return }

# shift view: its templates, each pin's timing groups of the test clock, and the test clock pins whole
set file [open $mode_lib]
set templates {}
set groups {}
set whole {}
set pin ""
set block {}
foreach line [split [read $file] \n] {
  if {[regexp {^  lu_table_template\((\S+)\) \{$} $line -> name]} {
    set block [list $line]
  } elseif {[regexp {^  \}$} $line] && [llength $block]} {
    dict set templates $name [join [concat $block [list $line]] \n]
    set block {}
  } elseif {[regexp {^    pin\("(.+)"\) \{$} $line -> pin]} {
    set pin_lines [list $line]
  } elseif {$pin ne "" && $line eq "    \}"} {
    lappend pin_lines $line
    if {$pin in $test_pins} { dict set whole $pin [join $pin_lines \n] }
    set pin ""
  } elseif {$pin ne ""} {
    lappend pin_lines $line
    if {$line eq "      timing() \{"} {
      set timing [list $line]
    } elseif {$line eq "      \}"} {
      lappend timing $line
      if {[lsearch -exact $timing "        related_pin : \"$test_clock\";"] >= 0} {
        dict lappend groups $pin [join $timing \n]
      }
      unset timing
    } elseif {[info exists timing]} {
      lappend timing $line
    }
  } elseif {[llength $block]} {
    lappend block $line
  }
}
close $file
if {![dict size $groups] || [dict size $whole] != [llength $test_pins]} {
  error "views: the shift view of $design holds no arcs of $test_clock"
}

# The shift templates are renamed, since both views number theirs from 1.
set used {}
foreach text [concat [dict values $whole] {*}[dict values $groups]] {
  foreach {match name} [regexp -all -inline {\((template_\d+)\)} $text] { dict set used $name 1 }
}
proc shift_names {text} { regsub -all {\((template_\d+)\)} $text {(shift_\1)} }

set file [open [regsub {\.shift\.lib$} $mode_lib .func.lib]]
set func_lines [split [read $file] \n]
close $file
set file [open $view_lib.part w]
set pin ""
set merged 0
foreach line $func_lines {
  if {[regexp {^  cell \(} $line]} {
    foreach name [dict keys $used] { puts $file [shift_names [dict get $templates $name]] }
  }
  if {[regexp {^    pin\("(.+)"\) \{$} $line -> pin] && [dict exists $whole $pin]} {
    puts $file [shift_names [dict get $whole $pin]]
    incr merged
    continue
  }
  if {$pin ne "" && [dict exists $whole $pin]} {
    if {$line eq "    \}"} { set pin "" }
    continue
  }
  if {$pin ne "" && $line eq "    \}"} {
    if {[dict exists $groups $pin]} {
      foreach group [dict get $groups $pin] { puts $file [shift_names $group] }
      incr merged
    }
    set pin ""
  }
  puts $file $line
}
close $file
set expected [llength [lsort -unique [concat [dict keys $groups] [dict keys $whole]]]]
if {$merged != $expected} {
  error "views: $merged pins of the func view of $design took shift arcs, $expected expected"
}
file rename -force $view_lib.part $view_lib
