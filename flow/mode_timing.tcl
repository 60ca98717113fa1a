# Placed timing of one mode at the slow corner

# The mode's SDC is read as sign-off reads it. A query in it that finds
# nothing, an unconstrained endpoint, or a bound between clocks that no
# path takes stops the run.

set report_file $::env(TIMING_REPORT)
set mode [regsub {^.*_} [file rootname [file tail $::env(TIMING_SDC)]] {}]

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)

# Queries that find nothing are errors
# Each pattern of a query must find something on its own, so that a
# list in which one name has gone stale is caught too.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command found_$command
  proc $command {args} [format {
    set found [found_%1$s {*}$args]
    if {"-quiet" in $args || "-of_objects" in $args || "-filter" in $args} {
      return $found
    }
    set flags [lsearch -all -inline -glob $args -*]
    foreach word [lsearch -all -inline -not -glob $args -*] {
      foreach pattern $word {
        if {![llength [found_%1$s {*}$flags $pattern]]} {
          error "%1$s $pattern finds nothing"
        }
      }
    }
    return $found
  } $command]
}
read_sdc $::env(TIMING_SDC)

source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

set out [open $report_file w]
puts $out "Placed timing, $mode, slow corner ($::env(TIMING_DB))"

# Constraints
source [file join [file dirname [file normalize [info script]]] setup_gaps.tcl]
set gaps [setup_gaps [file rootname $report_file].check_setup]
if {[llength $gaps]} {
  foreach gap $gaps {
    puts $out $gap
  }
  close $out
  error "mode_timing: $mode: [llength $gaps] constraint gaps, first [lindex $gaps 0]"
}

# Clock uncertainty on pins
# An uncertainty set on a pin replaces its clocks' there, for setup and hold
# alike, so a pin that has one must have both, each no less than that of
# any clock that reaches the pin. Read from the constraints as written out.
set written [file rootname $report_file].sdc
write_sdc -no_timestamp $written
set written_text [read [set channel [open $written]]][close $channel]
set clock_values {}
set pin_values {}
foreach line [split $written_text \n] {
  if {![string match "set_clock_uncertainty*" $line]} {
    continue
  }
  if {[regexp {^set_clock_uncertainty (-setup |-hold |)(-?[0-9.]+) (\w+)$} $line -> kind value clock]} {
    set kinds [expr {$kind eq "" ? {setup hold} : [string range [string trim $kind] 1 end]}]
    foreach k $kinds {
      dict set clock_values $clock $k $value
    }
  } elseif {[regexp {^set_clock_uncertainty (-setup |-hold |)(-?[0-9.]+) \[get_pins \{([^\}]+)\}\]$} $line -> kind value pins]} {
    set kinds [expr {$kind eq "" ? {setup hold} : [string range [string trim $kind] 1 end]}]
    foreach pin $pins {
      foreach k $kinds {
        dict set pin_values $pin $k $value
      }
    }
  } else {
    close $out
    error "mode_timing: $mode: cannot read \"$line\" in $written"
  }
}
dict for {pin values} $pin_values {
  foreach k {setup hold} {
    if {![dict exists $values $k]} {
      close $out
      error "mode_timing: $mode: the clock uncertainty at $pin has no -$k value, so its clocks' are lost there"
    }
    foreach clock [get_property [get_pins $pin] clocks] {
      set name [get_name $clock]
      set least [expr {[dict exists $clock_values $name $k] ? [dict get $clock_values $name $k] : 0.0}]
      if {[dict get $values $k] < $least} {
        close $out
        error "mode_timing: $mode: $k uncertainty [dict get $values $k] at $pin is less than $name's $least"
      }
    }
  }
  puts $out "uncertainty: $pin setup [dict get $values setup] hold [dict get $values hold]"
}
puts "mode_timing: $mode: [dict size $pin_values] pins with their own clock uncertainty, each with setup and hold"

# Clock pins without a clock, such as tied-off SRAM ports, are listed
with_output_to_variable unclocked {
  check_setup -verbose -no_clock
}
puts $out [string trim $unclocked]

# Bounds between clocks must time some path
set sdc [read [set channel [open $::env(TIMING_SDC)]]][close $channel]
foreach {line from to} [regexp -all -inline {set_max_delay [^\n]*-from \[get_clocks (\w+)\] -to \[get_clocks (\w+)\]} $sdc] {
  with_output_to_variable paths {
    report_checks -from [get_clocks $from] -to [get_clocks $to] -format end
  }
  if {[string match "*No paths found*" $paths]} {
    close $out
    error "mode_timing: $mode: no path from $from to $to takes its bound"
  }
}

# Slack by path group
# One report of every endpoint, split at the group headers
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 1000000 -format end -digits 3
}
set groups {}
set group ""
foreach line [split $text \n] {
  if {[regexp {^max_delay/setup group (.+)$} $line -> group]} {
    dict set groups $group [list "" 0.0 0]
  } elseif {$group ne "" && [regexp {(-?\d+\.\d+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
    lassign [dict get $groups $group] worst total count
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
    dict set groups $group [list $worst $total $count]
  }
}
dict for {group figures} $groups {
  lassign $figures worst total count
  set line [format "timing: %-5s %-13s WNS %8.3f ns  TNS %10.3f ns  %5d failing" $mode $group $worst $total $count]
  puts $line
  puts $out $line
}

# Hold, with ideal clocks until the tree is built
with_output_to_variable text {
  report_worst_slack -min -digits 3
}
regexp {(-?\d+\.\d+)} $text -> hold
set line [format "timing: %-5s %-13s WNS %8.3f ns" $mode hold $hold]
puts $line
puts $out $line

# Worst paths
puts $out ""
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew} -digits 3
}
puts $out $text
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 200 -slack_max 0 -format end -digits 3
}
puts $out $text
close $out
