# Scan chain stitching

# Chains stay within one clock domain (SCAN_CHAINS gives each domain's
# count, numbered in that order from scan_in[0]). A domain's flops are cut
# into bands by height with equal counts, and each band is walked from its
# west end to the nearest next flop. The two stages of a synchronizer, and
# the eight of a reset synchronizer, go into a chain together and in
# order, so that a first stage feeds only its own next stage, and no chain
# ends on one.

# The flow sources this inside a procedure, so the procedures below share
# these two by name
global block dbu
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Follow a clock pin back through buffers and gates to its port
proc clock_port {iterm} {
  global block
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {A CLK} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set iterm $input
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# Net of a port, made if the port has none
proc port_net {name} {
  global block
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

# Net on a flop's Q, made if Q drives nothing yet
proc output_net {inst} {
  global block
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# Remove a cell that drives nothing, and so on back along its inputs
proc prune {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return
      }
    }
  }
  set drivers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [$other getInst]
        }
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach driver $drivers {
    prune $driver
  }
}

# Gather the scan flops by domain
set units {}
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__sdf} [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_port [$inst findITerm CLK]]
  if {$domain eq ""} {
    error "scan_stitch: no clock port found for [$inst getName]"
  }
  set name [$inst getName]
  if {[regexp {^(.*)stage([12])_q(\$.*)?$} $name -> stem stage]} {
    dict set groups $domain "sync $stem" [expr {$stage - 1}] $inst
  } elseif {[regexp {^(.*)stage_q\\?\[([0-7])\\?\](\$.*)?$} $name -> stem stage]} {
    dict set groups $domain "reset $stem" $stage $inst
  } else {
    dict lappend units $domain [list $inst]
  }
}
dict for {domain found} $groups {
  dict for {key stages} $found {
    set members {}
    foreach stage [lsort -integer [dict keys $stages]] {
      lappend members [dict get $stages $stage]
    }
    set expected [expr {[lindex $key 0] eq "sync" ? 2 : 8}]
    if {[llength $members] != $expected} {
      error "scan_stitch: synchronizer [lindex $key 1] has [llength $members] of $expected stages"
    }
    dict lappend units $domain $members
  }
}

# Centre of a unit in microns
proc unit_place {members} {
  set x 0.0
  set y 0.0
  foreach inst $members {
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set count [llength $members]
  return [list [expr {$x / $count / $::dbu}] [expr {$y / $count / $::dbu}]]
}

# Order units from the west end, always to the nearest next one
proc walk {items} {
  set order {}
  set start 0
  for {set index 1} {$index < [llength $items]} {incr index} {
    if {[lindex $items $index 1 0] < [lindex $items $start 1 0]} {
      set start $index
    }
  }
  set here [lindex $items $start]
  set items [lreplace $items $start $start]
  lappend order [lindex $here 0]
  while {[llength $items]} {
    lassign [lindex $here 1] hx hy
    set best 0
    set best_distance Inf
    set index 0
    foreach item $items {
      lassign [lindex $item 1] x y
      set distance [expr {abs($x - $hx) + abs($y - $hy)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set here [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $here 0]
  }
  return $order
}

# Plan the chains of each domain
set chains {}
foreach {domain count} $::env(SCAN_CHAINS) {
  if {![dict exists $units $domain]} {
    error "scan_stitch: no flops on $domain"
  }
  set placed {}
  set total 0
  foreach members [dict get $units $domain] {
    lappend placed [list $members [unit_place $members]]
    incr total [llength $members]
  }
  set placed [lsort -real -index {1 1} $placed]

  # Cut into bands of equal flop counts
  # A synchronizer unit of eight that crosses a cut goes to the side that
  # leaves the band nearer its share, else two bands can differ by more
  # than a unit.
  set taken 0
  set band {}
  set bands {}
  foreach item $placed {
    set size [llength [lindex $item 0]]
    set share [expr {$total * ([llength $bands] + 1) / double($count)}]
    if {[llength $bands] < $count - 1 && [llength $band] && $taken + $size > $share
        && $share - $taken < $taken + $size - $share} {
      lappend bands $band
      set band {}
    }
    lappend band $item
    incr taken $size
    if {$taken >= $total * ([llength $bands] + 1) / double($count) && [llength $bands] < $count - 1} {
      lappend bands $band
      set band {}
    }
  }
  lappend bands $band

  foreach band $bands {
    set order [walk $band]

    # End on a plain flop, never inside a synchronizer
    if {[llength [lindex $order end]] > 1} {
      for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        if {[llength [lindex $order $index]] == 1} {
          set plain [lindex $order $index]
          set order [concat [lreplace $order $index $index] [list $plain]]
          break
        }
      }
    }
    set flops [concat {*}$order]
    if {[regexp {stage1_q|stage_q\\?\[} [[lindex $flops end] getName]]} {
      error "scan_stitch: a $domain chain would end on a synchronizer"
    }
    lappend chains [list $domain $flops]
  }
}

# Stitch
set scan_enable [port_net scan_en]
set port_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_1]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain domain flops
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $flops {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  # Hand the scan output from its tie cell to the last flop
  set port [$block findBTerm "scan_out\[$index\]"]
  set net [$port getNet]
  set loads {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        prune $driver
      } else {
        lappend loads $iterm
      }
    }
    $port disconnect
  }
  foreach iterm $loads {
    $iterm connect $previous
  }

  # Drive the port through a buffer of its own
  # Global placement buffers no port that is tied off, as the scan outputs
  # were until now, and the last flop's output feeds logic as well.
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$index"]
  set port_net [odb::dbNet_create $block "scan_out_net_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  $port connect $port_net
  $buffer setLocation {*}[[lindex $flops end] getLocation]
  $buffer setPlacementStatus PLACED

  puts [format "scan_stitch: chain %2d on %s, %5d flops, %s to %s" $index $domain \
    [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  puts $report "chain $index $domain [llength $flops]"
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
  incr index
}
close $report
global_connect
puts "scan_stitch: $index chains, each scan output behind a buffer"

# Spare cells for metal-only fixes
source [file join [file dirname [file normalize [info script]]] spares.tcl]
