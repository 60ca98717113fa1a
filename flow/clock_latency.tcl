# Clock latency held to the layout that the chip is balanced to
#
# The chip's clock tree is balanced to route-007's insertion delay, and the
# port budgets count from the mean arrival at the block's registers. The
# tree builder's result moves by up to 0.3 ns from one placement to the
# next, so once the tree stands, each clock whose registers' mean arrival at
# the slow corner falls short of its target by more than the tolerance gets
# clock buffers between its port and its tree, one at a time, as long as
# each brings the mean nearer to the target; one that overshoots by more
# than it mends is taken out again. A clock that stays off its target by
# more than the tolerance is reported.
#
# CLOCK_LATENCY_TARGETS: clock and mean arrival in ns, at the slow corner
# with placement parasitics, as this script measures it after the tree.

proc clock_mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "clock_latency: no timed register of $clock"
  }
  return [expr {$sum / $count}]
}

proc clock_latency_trim {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set tolerance $::env(CLOCK_LATENCY_TOLERANCE)
  set cell $::env(CLOCK_LATENCY_CELL)
  foreach {clock target} $::env(CLOCK_LATENCY_TARGETS) {
    estimate_parasitics -placement
    set mean [clock_mean_arrival $clock]
    set added 0
    while {$target - $mean > $tolerance && $added < 8} {
      set port [$block findBTerm $clock]
      if {$port eq "NULL"} {
        error "clock_latency: no port $clock"
      }
      set net [$port getNet]
      set loads [$net getITerms]
      if {[llength $loads] != 1} {
        error "clock_latency: the port net of $clock has [llength $loads] loads, not the tree's root alone"
      }
      set root [lindex $loads 0]
      lassign [$root getAvgXY] ok x y
      insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name ${clock}_latency \
        -net_name ${clock}_latency -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      estimate_parasitics -placement
      set before $mean
      set mean [clock_mean_arrival $clock]
      if {abs($mean - $target) >= abs($before - $target)} {
        # the buffer overshoots by more than it mends: take it out again
        set out [$root getNet]
        set inst ""
        foreach iterm [$out getITerms] {
          if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            set inst [$iterm getInst]
          }
        }
        $root disconnect
        $root connect $net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        estimate_parasitics -placement
        set mean [clock_mean_arrival $clock]
        break
      }
      incr added
    }
    puts [format "clock_latency: %s mean arrival %.3f ns, target %.3f ns, %d buffers added" \
      $clock $mean $target $added]
    if {abs($mean - $target) > $tolerance} {
      puts [format "clock_latency: %s is %+.3f ns off its target" $clock [expr {$mean - $target}]]
    }
  }
}
