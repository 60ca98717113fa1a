# Timing of one mode at one corner, on the built clock trees

# One corner is loaded per session, as sign-off does, so that no latency
# mixes corners. Parasitics come from placement or from extraction of the
# routed layout.

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set report_file $::env(TIMING_REPORT)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Estimate or extract
# Parasitics are taken again after the SDC, since port loads set after
# them are not timed until they are read anew.
proc take_parasitics {} {
  if {$::env(TIMING_PARASITICS) eq "placement"} {
    estimate_parasitics -placement
  } else {
    extract_parasitics -for_timing -ext_model_file $::env(TIMING_PARASITICS)
  }
}
take_parasitics
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
take_parasitics

set out [open $report_file w]
puts $out "Timing, $mode, $corner ($::env(TIMING_DB), parasitics $::env(TIMING_PARASITICS))"

# Worst and total slack by path group
proc group_slacks {kind} {
  with_output_to_variable text {
    report_checks -path_delay $kind -group_path_count 1000000 -format end -digits 3
  }
  set groups {}
  set group ""
  foreach line [split $text \n] {
    if {[regexp {^\S+/\S+ group (.+)$} $line -> group]} {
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
  return $groups
}

foreach {kind label} {max setup min hold} {
  dict for {group figures} [group_slacks $kind] {
    lassign $figures worst total count
    set line [format "timing: %-5s %-5s %-5s %-18s WNS %8.3f ns  TNS %10.3f ns  %5d failing" \
      $mode $corner $label $group $worst $total $count]
    puts $line
    puts $out $line
  }
}

# Latency and skew of each tree
# Every register clock pin and SRAM clock pin that a clock reaches counts.
set sinks [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical {*/clk0 */clk1}]]
set spans {}
foreach pin $sinks {
  with_output_to_variable text {
    report_arrival -digits 4 $pin
  }
  foreach {match name early late} [regexp -all -inline {\((\w+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text] {
    if {[dict exists $spans $name]} {
      lassign [dict get $spans $name] low high count
      dict set spans $name [list [expr {min($low, $early)}] [expr {max($high, $late)}] [incr count]]
    } else {
      dict set spans $name [list $early $late 1]
    }
  }
}
dict for {name span} $spans {
  lassign $span low high count
  set line [format "clock: %-5s %-5s %-8s %5d pins  latency %6.3f to %6.3f ns  spread %6.3f ns" \
    $mode $corner $name $count $low $high [expr {$high - $low}]]
  puts $line
  puts $out $line
}
with_output_to_variable text {
  report_clock_skew -digits 3
}
puts $out $text

# Worst paths
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew} -digits 3
}
puts $out $text
with_output_to_variable text {
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew} -digits 3
}
puts $out $text
with_output_to_variable text {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $out $text
close $out
