# The stream input ports' worst setup at the slow corner and hold at the fast one, and each scene's worst paths;
# the base ECO reports them before and after its changes.
proc report_stream_ports {label} {
  foreach {scene kind} {SS_func max FF_func min SS_shift max FF_shift min} {
    with_output_to_variable text {
      report_checks -scenes $scene -path_delay $kind -from [get_ports strm_in_*] -group_path_count 1 \
        -format end -digits 1
    }
    foreach line [split $text \n] {
      if {[regexp {\((MET|VIOLATED)\)$} $line]} { puts "stream ports $label at $scene $kind: [string trim $line]" }
    }
  }
}
