# Constraint gaps

# Run check_setup and return its findings that are real gaps. An endpoint
# that check_setup calls unconstrained but that a set_max_delay times, as
# on a scan input bounded like an asynchronous port, is bound and left out.
proc setup_gaps {report_file} {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks > $report_file
  set channel [open $report_file]
  set lines [split [string trim [read $channel]] \n]
  close $channel

  set gaps {}
  set listing ""
  foreach line $lines {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> listing]} {
      continue
    }
    set pin [string trim $line]
    if {$pin eq ""} {
      continue
    }
    if {[string match "unconstrained endpoint*" $listing]} {
      set found [get_pins -quiet $pin]
      if {![llength $found]} {
        set found [get_ports -quiet $pin]
      }
      if {[llength $found]} {
        with_output_to_variable paths {
          report_checks -to $found -format end
        }
        if {[regexp {\((MET|VIOLATED)\)} $paths]} {
          continue
        }
      }
    }
    lappend gaps "$listing: $pin"
  }
  return $gaps
}
