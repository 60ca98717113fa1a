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

# Worst paths out of and into each SRAM kind
# Paths from an SRAM start at its read data; paths to it end at its own setup
# and hold checks on address, data, mask and select.
set sram_kinds [lsort -unique [lmap cell [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
  get_property $cell ref_name
}]]
if {$sram_kinds eq ""} {
  error "corner_timing: no SRAM instance found"
}
foreach kind $sram_kinds {
  set cells [get_cells -hierarchical -filter "ref_name == $kind"]
  foreach {direction option} {from -from to -to} {
    foreach {delay label} {max setup min hold} {
      with_output_to_variable text {
        report_checks {*}[list $option $cells] -path_delay $delay -format summary -digits 3
      }
      # one summary line for each path group: keep the least slack
      set worst ""
      set least ""
      foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+\([^)]*\)\s+(\S+)\s+\([^)]*\)\s+(-?\d+\.\d+)\s*$} $line -> start end slack]} {
          if {$least eq "" || $slack < $least} {
            set least $slack
            set worst [format "%8.3f ns  %s -> %s" $slack $start $end]
          }
        }
      }
      if {$worst eq "" && ![regexp {No paths found} $text]} {
        error "corner_timing: unread path summary for $kind $direction $label: $text"
      }
      if {$worst eq ""} {
        set worst "no path"
      }
      set line [format "sram: %-5s %-5s %-34s %-4s %-5s %s" $mode $corner $kind $direction $label $worst]
      puts $line
      puts $out $line
      if {$worst ne "no path"} {
        with_output_to_variable text {
          report_checks {*}[list $option $cells] -path_delay $delay -format full_clock_expanded -digits 3
        }
        puts $out $text
      }
    }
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
