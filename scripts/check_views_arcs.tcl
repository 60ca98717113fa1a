# Port arcs from slack

# Each port's arc is read off its worst check against its own clock. With
# no port delay and no uncertainty, setup and the late clock to output are
# the capture edge less the slack, hold is the slack and the edge with the
# sign turned, and the early clock to output is the slack past the edge.
proc write_port_arcs {ports_file result_file} {
  set channel [open $ports_file]
  set entries [split [string trim [read $channel]] \n]
  close $channel
  set out [open $result_file w]
  foreach entry $entries {
    lassign $entry port direction clock
    foreach side {max min} {
      if {$direction eq "input"} {
        set arc [expr {$side eq "max" ? "setup" : "hold"}]
        set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1]
      } else {
        set arc [expr {$side eq "max" ? "late" : "early"}]
        set ends [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1]
      }
      set worst ""
      foreach end $ends {
        set end_clock [get_property $end endpoint_clock]
        if {$end_clock eq "NULL" || [get_name $end_clock] ne $clock} {
          continue
        }
        if {$direction eq "input" && !([$end is_check] || [$end is_gated_clock])} {
          continue
        }
        if {$direction eq "output" && ![$end is_output_delay]} {
          continue
        }
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set edge [sta::time_sta_ui [$end target_clk_time]]
        }
      }
      if {$worst eq ""} {
        puts $out "$port $arc $clock missing"
        continue
      }
      switch $arc {
        setup - late { set value [expr {$edge - $worst}] }
        hold { set value [expr {-$worst - $edge}] }
        early { set value [expr {$worst + $edge}] }
      }
      puts $out [format "%s %s %s %.4f" $port $arc $clock $value]
    }
  }
  close $out
  puts "check_views: [llength $entries] ports measured into $result_file"
}

# Same operating point on both sides
proc set_port_conditions {ports_file} {
  set channel [open $ports_file]
  set entries [split [string trim [read $channel]] \n]
  close $channel
  set_clock_uncertainty 0 [all_clocks]
  set_input_transition $::env(CHECK_SLEW) [all_inputs]
  set_load $::env(CHECK_LOAD) [all_outputs]
  foreach entry $entries {
    lassign $entry port direction clock
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
  }
}
