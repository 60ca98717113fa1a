# Spare cells

# Settings
proc spare_setting {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return $::env($name)
  }
  return $default
}

set library sky130_fd_sc_hd
set spare_fraction [spare_setting SPARE_FRACTION 0.01]
set spare_gates [spare_setting SPARE_GATES \
  "inv_2 buf_2 nand2_1 nor2_1 and2_1 or2_1 xor2_1 mux2_1 a21oi_1 o21ai_1"]
set spare_flops [spare_setting SPARE_FLOPS "dfrtp_1 dfxtp_1"]
set spare_domain_flops [spare_setting SPARE_DOMAIN_FLOPS 4]
set spare_reach_um [spare_setting SPARE_REACH_UM 40]
set clocks {}
foreach {clock count} [spare_setting SCAN_CHAINS ""] {
  lappend clocks $clock
}
set spare_clocks [spare_setting SPARE_CLOCKS $clocks]
if {![llength $spare_clocks]} {
  error "spares: no clock domains given (SPARE_CLOCKS or SCAN_CHAINS)"
}
lassign [spare_setting TIELO_CELL_AND_PORT "${library}__conb_1 LO"] tie_master lo_pin
lassign [spare_setting TIEHI_CELL_AND_PORT "${library}__conb_1 HI"] hi_master hi_pin
if {$tie_master ne $hi_master} {
  error "spares: the tie-high and tie-low cells differ ($hi_master, $tie_master)"
}

set spare_start [clock milliseconds]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Check the masters
set masters {}
foreach kind [concat $spare_gates $spare_flops] {
  set master [$db findMaster ${library}__$kind]
  if {$master eq "NULL"} {
    error "spares: no cell ${library}__$kind"
  }
  dict set masters $kind $master
}
set tie [$db findMaster $tie_master]
if {$tie eq "NULL"} {
  error "spares: no tie cell $tie_master"
}

# Count the logic
# Taps, fill and decap are no logic, and the SRAMs are blocks.
set flop_pattern {__s?e?df}
set cells 0
set flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares: the database already holds spare cells ([$inst getName])"
  }
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {__(tap|fill|decap)} [$master getName]]} {
    continue
  }
  incr cells
  if {[regexp $flop_pattern [$master getName]]} {
    incr flops
  }
}
set gate_count [expr {int(round($spare_fraction * ($cells - $flops)))}]
if {$gate_count < [llength $spare_gates]} {
  error "spares: $gate_count spare gates for [expr {$cells - $flops}] gates, fewer than one of each kind"
}

# Find the rows
set core [$block getCoreArea]
set rows_y0 [$core yMin]
set row_height 0
set site_width 0
set row_lines {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set line [expr {([$box yMin] - $rows_y0) / $row_height}]
  if {[$box yMin] != $rows_y0 + $line * $row_height} {
    error "spares: row [$row getName] is off the row grid"
  }
  dict lappend row_lines $line [list [$box xMin] [$box xMax] [$row getOrient]]
}
set line_count [expr {[lindex [lsort -integer [dict keys $row_lines]] end] + 1}]

# Mark the space that spares may not take
# Global placement leaves cells off the row grid, so a movable cell counts
# in the one row that holds its centre, where legalisation will put it.
# Partial blockages (the density caps) are dropped ahead of detailed
# placement and stay open to spares. Every other blockage, the SRAMs'
# halos among them, is kept clear.
set keepouts {}
set blocked {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$inst getMaster] isBlock]} {
    lappend blocked $rect
    lappend keepouts $rect
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    set line [expr {(([$box yMin] + [$box yMax]) / 2 - $rows_y0) / $row_height}]
    set y0 [expr {$rows_y0 + $line * $row_height}]
    lappend keepouts [list [$box xMin] $y0 [$box xMax] [expr {$y0 + $row_height}]]
  } else {
    lappend keepouts $rect
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    continue
  }
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set taken {}
foreach rect $keepouts {
  lassign $rect x0 y0 x1 y1
  set first [expr {max(0, ($y0 - $rows_y0) / $row_height)}]
  set last [expr {min($line_count - 1, ($y1 - 1 - $rows_y0) / $row_height)}]
  for {set line $first} {$line <= $last} {incr line} {
    dict lappend taken $line [list $x0 $x1]
  }
}

# List each row's free runs of whole sites
array unset ::spare_free
dict for {line segments} $row_lines {
  set spans [expr {[dict exists $taken $line] ? [lsort -integer -index 0 [dict get $taken $line]] : {}}]
  set runs {}
  foreach segment [lsort -integer -index 0 $segments] {
    lassign $segment start end orient
    set cursor $start
    foreach span $spans {
      lassign $span x0 x1
      if {$x1 <= $cursor || $x0 >= $end} {
        continue
      }
      set x0 [expr {$start + (($x0 - $start) / $site_width) * $site_width}]
      if {$x0 > $cursor} {
        lappend runs [list $cursor $x0 $orient]
      }
      set cursor [expr {max($cursor, $start + (($x1 - $start + $site_width - 1) / $site_width) * $site_width)}]
    }
    if {$cursor < $end} {
      lappend runs [list $cursor $end $orient]
    }
  }
  set ::spare_free($line) $runs
}

# Find a clock's flops
# Follow the clock from its port through buffers, inverters and clock
# gates to the flops' clock pins.
proc spare_domain {block clock pattern} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "spares: no clock port $clock"
  }
  set queue [list [$port getNet]]
  set seen {}
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set next NULL
      if {$pin eq "CLK" && [regexp $pattern $master]} {
        lappend found $inst
      } elseif {$pin eq "CLK" && [regexp {__s?dlclkp} $master]} {
        set next [$inst findITerm GCLK]
      } elseif {$pin eq "A" && [regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} $master]} {
        set next [$inst findITerm X]
        if {$next eq "NULL"} {
          set next [$inst findITerm Y]
        }
      }
      if {$next ne "NULL" && [$next getNet] ne "NULL"} {
        lappend queue [$next getNet]
      }
    }
  }
  return $found
}

proc spare_inside {x y rects} {
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc spare_nearest {points target} {
  lassign $target tx ty
  set best 0
  set best_distance Inf
  set index 0
  foreach point $points {
    lassign $point x y
    set distance [expr {abs($x - $tx) + abs($y - $ty)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Spread group points over a domain's flops
# Start from the flop nearest the middle and add the flop farthest from
# those taken, then move each point to the mean of its flops a few times.
# Each point ends on its nearest flop, so it lies where the domain has
# flops.
proc spare_spread {points count} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set middle [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  set centres [list [lindex $points [spare_nearest $points $middle]]]
  set distances [lrepeat [llength $points] Inf]
  while {[llength $centres] < $count} {
    lassign [lindex $centres end] cx cy
    set best 0
    set best_distance -1
    set index 0
    foreach point $points {
      lassign $point x y
      set distance [expr {min([lindex $distances $index], abs($x - $cx) + abs($y - $cy))}]
      lset distances $index $distance
      if {$distance > $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lappend centres [lindex $points $best]
  }
  for {set round 0} {$round < 8} {incr round} {
    set sums [lrepeat [llength $centres] {0.0 0.0 0}]
    foreach point $points {
      set index [spare_nearest $centres $point]
      lassign [lindex $sums $index] x y n
      lset sums $index [list [expr {$x + [lindex $point 0]}] [expr {$y + [lindex $point 1]}] [incr n]]
    }
    set index 0
    foreach sum $sums {
      lassign $sum x y n
      if {$n} {
        lset centres $index [list [expr {$x / $n}] [expr {$y / $n}]]
      }
      incr index
    }
  }
  return [lmap centre $centres {lindex $points [spare_nearest $points $centre]}]
}

# Plan the flop groups
# Each group holds one flop of each kind. A domain gets SPARE_FRACTION of
# its own flops, and never fewer than SPARE_DOMAIN_FLOPS.
set clusters {}
set domain_lines {}
foreach clock $spare_clocks {
  set members [spare_domain $block $clock $flop_pattern]
  if {![llength $members]} {
    error "spares: no flops on $clock"
  }

  # Leave out flops that global placement left over an SRAM or its halo
  set points {}
  foreach inst $members {
    set box [$inst getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {![spare_inside {*}$centre $blocked]} {
      lappend points $centre
    }
  }
  if {![llength $points]} {
    error "spares: every flop on $clock lies in an SRAM or its halo"
  }

  set wanted [expr {max($spare_domain_flops, int(round($spare_fraction * [llength $members])))}]
  set groups [expr {int(ceil(double($wanted) / [llength $spare_flops]))}]
  set index 0
  foreach point [spare_spread $points $groups] {
    set name [format "%s_%02d" $clock $index]
    set members_here {}
    foreach kind $spare_flops {
      lappend members_here [list spare_${name}_$kind $kind]
    }
    lappend clusters [list $name $point $members_here 0]
    incr index
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  lappend domain_lines [format "spares: %-8s %5d flops over x %6.1f to %6.1f, y %6.1f to %6.1f um: %3d spare flops in %2d groups" \
    $clock [llength $members] [expr {[lindex $xs 0] / double($dbu)}] [expr {[lindex $xs end] / double($dbu)}] \
    [expr {[lindex $ys 0] / double($dbu)}] [expr {[lindex $ys end] / double($dbu)}] \
    [expr {$groups * [llength $spare_flops]}] $groups]
}

# Plan the gate clusters on an even grid over the logic area
# The pitch is the largest whose points outside the SRAMs and halos give
# every cluster a point of its own.
proc spare_grid {core pitch rects} {
  set points {}
  for {set y [expr {[$core yMin] + $pitch / 2.0}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
    for {set x [expr {[$core xMin] + $pitch / 2.0}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
      if {![spare_inside $x $y $rects]} {
        lappend points [list [expr {int($x)}] [expr {int($y)}]]
      }
    }
  }
  return $points
}

set cluster_target [expr {int(ceil(double($gate_count) / [llength $spare_gates]))}]
set high [expr {sqrt(double([$core dx]) * [$core dy] / $cluster_target)}]
set low [expr {$high / 4}]
while {[llength [spare_grid $core $low $blocked]] < $cluster_target} {
  set low [expr {$low / 2}]
}
while {$high - $low > $site_width} {
  set pitch [expr {($high + $low) / 2}]
  if {[llength [spare_grid $core $pitch $blocked]] >= $cluster_target} {
    set low $pitch
  } else {
    set high $pitch
  }
}
set pitch $low
set points [spare_grid $core $pitch $blocked]
set gate_clusters [llength $points]
set index 0
foreach point $points {
  set size [expr {$gate_count / $gate_clusters + ($index < $gate_count % $gate_clusters)}]
  set name [format "g%02d" $index]
  set members_here {}
  for {set slot 0} {$slot < $size} {incr slot} {
    set kind [lindex $spare_gates [expr {($index + $slot) % [llength $spare_gates]}]]
    lappend members_here [list spare_${name}_$kind $kind]
  }
  lappend clusters [list $name $point $members_here 1]
  incr index
}

# Take the free run nearest a point
# Returns the cell's lower left corner and orientation, or nothing if no
# run within reach (along x plus along y) holds the cell and its padding.
proc spare_take {width padding cx cy reach y0 height site} {
  set need [expr {$width + 2 * $padding * $site}]
  set home [expr {int(floor(($cy - $y0) / double($height)))}]
  set best ""
  set best_cost $reach
  for {set step 0} {$step <= $reach / $height + 1} {incr step} {
    foreach line [lsort -unique [list [expr {$home - $step}] [expr {$home + $step}]]] {
      if {![info exists ::spare_free($line)]} {
        continue
      }
      set row_y [expr {$y0 + $line * $height}]
      set dy [expr {abs($row_y + $height / 2 - $cy)}]
      if {$dy >= $best_cost} {
        continue
      }
      set runs $::spare_free($line)
      set middle [lsearch -sorted -integer -index 0 -bisect $runs $cx]
      foreach direction {-1 1} {
        set index [expr {$direction < 0 ? $middle : $middle + 1}]
        while {$index >= 0 && $index < [llength $runs]} {
          lassign [lindex $runs $index] start end orient
          if {($direction < 0 && $end < $cx - $best_cost) || ($direction > 0 && $start > $cx + $best_cost)} {
            break
          }
          if {$end - $start >= $need} {
            set x [expr {$start + int(round(($cx - $need / 2.0 - $start) / $site)) * $site}]
            set x [expr {min(max($x, $start), $start + (($end - $start - $need) / $site) * $site)}]
            set cost [expr {abs($x + $need / 2.0 - $cx) + $dy}]
            if {$cost < $best_cost} {
              set best_cost $cost
              set best [list $line $index $x $row_y $orient]
            }
          }
          incr index $direction
        }
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best line index x row_y orient
  lassign [lindex $::spare_free($line) $index] start end
  set pieces {}
  if {$x > $start} {
    lappend pieces [list $start $x $orient]
  }
  if {$x + $need < $end} {
    lappend pieces [list [expr {$x + $need}] $end $orient]
  }
  set ::spare_free($line) [lreplace $::spare_free($line) $index $index {*}$pieces]
  return [list [expr {$x + $padding * $site}] $row_y $orient]
}

proc spare_place {block master name place} {
  lassign $place x y orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Place and tie every cluster
# The tie cell goes first, nearest the cluster's point, and keeps a free
# site on each side, the padding that cell_padding.tcl gives conb_1 in
# every later legalisation.
# Flops, and the ties that drive their clock pins, get no dont_touch: the
# tree builder stops on a dont_touch flop (ODB-0370).
set reach [expr {int($spare_reach_um * $dbu)}]
set kinds {}
set farthest 0
foreach cluster $clusters {
  lassign $cluster name point members_here keep
  lassign $point cx cy
  set where [format "within %s um of (%.1f, %.1f)" $spare_reach_um [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
  set place [spare_take [$tie getWidth] 1 $cx $cy $reach $rows_y0 $row_height $site_width]
  if {$place eq ""} {
    error "spares: no room for spare_${name}_tie $where"
  }
  set tie_inst [spare_place $block $tie spare_${name}_tie $place]
  dict incr kinds tie
  set nets {}

  foreach member $members_here {
    lassign $member inst_name kind
    set master [dict get $masters $kind]
    set place [spare_take [$master getWidth] 0 $cx $cy $reach $rows_y0 $row_height $site_width]
    if {$place eq ""} {
      error "spares: no room for $inst_name $where"
    }
    lassign $place x y
    set farthest [expr {max($farthest, abs($x + [$master getWidth] / 2 - $cx) + abs($y + $row_height / 2 - $cy))}]
    set inst [spare_place $block $master $inst_name $place]
    dict incr kinds $kind

    # Tie the inputs low, resets high
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set level [expr {[$mterm getName] in {RESET_B SET_B} ? "hi" : "lo"}]
      if {![dict exists $nets $level]} {
        set net [odb::dbNet_create $block spare_${name}_$level]
        [$tie_inst findITerm [expr {$level eq "hi" ? $hi_pin : $lo_pin}]] connect $net
        dict set nets $level $net
      }
      $iterm connect [dict get $nets $level]
    }
    if {$keep} {
      $inst setDoNotTouch 1
    }
  }

  if {$keep} {
    $tie_inst setDoNotTouch 1
    dict for {level net} $nets {
      $net setDoNotTouch 1
    }
  }
}
array unset ::spare_free
global_connect

# Report
set total 0
set flop_total 0
foreach kind [concat $spare_gates $spare_flops tie] {
  set count [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
  puts [format "spares: %-8s %4d" $kind $count]
  incr total $count
  if {$kind in $spare_flops} {
    incr flop_total $count
  }
}
foreach line $domain_lines {
  puts $line
}
puts [format "spares: %d gates in %d clusters on a %.1f um grid, %d flops in %d groups, %d ties" \
  $gate_count $gate_clusters [expr {$pitch / $dbu}] $flop_total [expr {[llength $clusters] - $gate_clusters}] \
  [dict get $kinds tie]]
puts [format "spares: %d cells beside %d logic cells (%.2f %%), each within %.1f um of its cluster's point, in %.1f s" \
  $total $cells [expr {100.0 * $total / $cells}] [expr {$farthest / double($dbu)}] \
  [expr {([clock milliseconds] - $spare_start) / 1000.0}]]
