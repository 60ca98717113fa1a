# Clock tree measures of one mode and corner

# Writes one line per sink and per tree pin to CLOCK_OUT, for
# scripts/check_clocks to judge:
#   sink CLOCK PIN CELL LATENCY
#   unclocked PIN CELL DRIVER
#   tree CLOCK PIN CELL SLEW
#   unannotated PIN (a clock driver that the SPEF leaves out)
# Latencies leave out the SDC's derates, so that they measure the tree
# itself.

set out_file $::env(CLOCK_OUT)
set lefs $::env(CLOCK_LEFS)
set libs $::env(CLOCK_LIBS)

# Layout and views
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)

# Constraints with a built tree
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
unset_timing_derate

# Parasitics
# A SPEF of another netlist leaves drivers unannotated or partly so, and
# reads without an error, so the drivers it misses are kept for the checks.
set with_spef [expr {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""}]
set missed {}
set partial 0
if {$with_spef} {
  read_spef $::env(CLOCK_SPEF)
  puts "clock_tree: parasitics from $::env(CLOCK_SPEF)"
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  set listing 0
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set partial $count
      set listing 0
    } elseif {[regexp {^Found \d+ unannotated drivers} $line]} {
      set listing 1
    } elseif {$listing && [string trim $line] ne ""} {
      dict set missed [string trim $line] 1
    }
  }
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  puts "clock_tree: parasitics estimated from placement"
}

set out [open $out_file w]
puts $out "parasitics [expr {$with_spef ? "spef" : "estimate"}]"
puts $out "annotation [dict size $missed] $partial"

# Half periods, to refer a falling source edge back to the rising one
set half {}
foreach clock [all_clocks] {
  lassign [lmap edge [$clock waveform] { sta::time_sta_ui $edge }] rise fall
  dict set half [get_name $clock] [expr {$fall - $rise}]
}

# Sinks: every register and macro clock pin, at its rising edge
set sinks 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  with_output_to_variable text {
    report_arrival -digits 6 $pin
  }
  set found 0
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f} $line -> clock edge early late]} {
      continue
    }
    if {$late eq "---"} {
      continue
    }
    if {$edge eq "v"} {
      set late [expr {$late - [dict get $half $clock]}]
    }
    puts $out "sink $clock $name $cell $late"
    set found 1
  }
  if {!$found} {
    set driver none
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach source [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set driver [get_property [get_cells -of_objects $source] ref_name]
      }
      foreach port [get_ports -quiet -of_objects $net] {
        set driver port
      }
    }
    puts $out "unclocked $name $cell $driver"
  }
  incr sinks
}
puts "clock_tree: $sinks sink pins"

# Tree pins: from each clock port through every cell whose output is a clock
set tree 0
set visited {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set frontier [get_property $clock sources]
  while {[llength $frontier]} {
    set next {}
    foreach source $frontier {
      foreach net [get_nets -quiet -of_objects $source] {
        # Skip an output that drives no net, as on a buffer left as a load
        if {$net eq "NULL"} {
          continue
        }
        if {[dict exists $visited [get_full_name $net]]} {
          continue
        }
        dict set visited [get_full_name $net] 1
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set instance [get_cells -of_objects $load]
          set cell [get_property $instance ref_name]
          set slew [tcl::mathfunc::max [get_property $load slew_max_rise] [get_property $load slew_max_fall]]
          puts $out "tree $clock_name [get_full_name $load] $cell $slew"
          incr tree
          foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
            if {[sta::is_clock $output]} {
              set driven [expr {[get_nets -quiet -of_objects $output] ni {"" NULL}}]
              if {$driven && [dict exists $missed [get_full_name $output]]} {
                puts $out "unannotated [get_full_name $output]"
              }
              set slew [tcl::mathfunc::max [get_property $output slew_max_rise] [get_property $output slew_max_fall]]
              puts $out "tree $clock_name [get_full_name $output] $cell $slew"
              incr tree
              lappend next $output
            }
          }
        }
      }
    }
    set frontier $next
  }
}
puts "clock_tree: $tree tree pins"
puts $out "end"
close $out
