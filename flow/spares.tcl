# Spare cells

# Settings
proc spare_setting {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return $::env($name)
  }
  return $default
}

# The flow sources this inside a procedure, so the procedures below share
# these by name
global block dbu masters tie search rows_y0 row_height site_width hi_pin lo_pin

set library sky130_fd_sc_hd
set reach_file [spare_setting SPARE_REACH_FILE [file join [file dirname [file normalize [info script]]] spare_reach.txt]]
set pod_spread [spare_setting SPARE_POD_SPREAD 0.1]
set fill_margin_um [spare_setting SPARE_FILL_MARGIN_UM 10]
set sample_um [spare_setting SPARE_SAMPLE_UM 10]
set search_um [spare_setting SPARE_SEARCH_UM 40]
set clearance_um [spare_setting SPARE_CLEARANCE_UM 20]
set flop_kind [spare_setting SPARE_FLOP dfrtp_2]
set gate_kind [spare_setting SPARE_CLOCK_GATE sdlclkp_2]
set flop_fraction [spare_setting SPARE_FLOP_FRACTION 0.01]
set domain_flops [spare_setting SPARE_DOMAIN_FLOPS 4]
set group_flops [spare_setting SPARE_GROUP_FLOPS 2]
set register_files [spare_setting SPARE_REGISTER_FILES ""]
set gate_enable [spare_setting SPARE_GATE_ENABLE hi]
if {$gate_enable ni {lo hi}} {
  error "spares: SPARE_GATE_ENABLE is $gate_enable, not lo or hi"
}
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

# Read the reach of each kind
# Lines hold kind, role, load, reach and pitch; gates and buffers get a
# grid, flops only their reach.
if {![file readable $reach_file]} {
  error "spares: no reach file $reach_file"
}
set channel [open $reach_file]
set grid_kinds {}
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[llength $line] != 5} {
    error "spares: cannot read '$line' in $reach_file"
  }
  lassign $line kind role load reach pitch
  if {$role in {gate buffer}} {
    lappend grid_kinds [list $kind [expr {int($reach * $dbu)}] [expr {int($pitch * $dbu)}]]
  }
}
close $channel
if {![llength $grid_kinds]} {
  error "spares: $reach_file holds no gate kinds"
}

# Check the masters
set masters {}
foreach kind [concat [lmap entry $grid_kinds {lindex $entry 0}] $flop_kind $gate_kind] {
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
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares: the database already holds spare cells ([$inst getName])"
  }
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![regexp {__(tap|fill|decap)} [$master getName]]} {
    incr cells
  }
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
# placement and stay open to spares. Every other blockage is kept clear,
# and with the SRAMs it bounds the logic area that the grids cover.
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

proc spare_inside {x y rects} {
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Sample the logic area
# The core less the SRAMs and the blockages, on a square grid; check_floorplan
# samples it the same way. Spares go only to samples SPARE_CLEARANCE_UM or
# more from an SRAM or a blockage, to keep them off the SRAM pin rows and
# out of the mouths of the channels between SRAMs, where routes crowd.
set step [expr {int($sample_um * $dbu)}]
set clearance [expr {int($clearance_um * $dbu)}]
set sample_x0 [expr {[$core xMin] + $step / 2}]
set sample_y0 [expr {[$core yMin] + $step / 2}]
set sample_columns [expr {([$core dx] - $step / 2 + $step - 1) / $step}]
set sample_rows [expr {([$core dy] - $step / 2 + $step - 1) / $step}]
set cleared [lmap rect $blocked {
  lassign $rect x0 y0 x1 y1
  list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]
}]
array unset ::spare_sample
array unset ::spare_open
set samples {}
for {set row 0} {$row < $sample_rows} {incr row} {
  set y [expr {$sample_y0 + $row * $step}]
  for {set column 0} {$column < $sample_columns} {incr column} {
    set x [expr {$sample_x0 + $column * $step}]
    if {![spare_inside $x $y $blocked]} {
      set ::spare_sample($column,$row) [list $x $y]
      lappend samples [list $column $row]
      if {![spare_inside $x $y $cleared]} {
        set ::spare_open($column,$row) 1
      }
    }
  }
}
if {![array size ::spare_open]} {
  error "spares: no point of the logic area lies $clearance_um um clear of the SRAMs and blockages"
}

# Nearest open sample to a point within a box of half-width half
proc spare_nearest_sample {x y half x0 y0 step} {
  set first_column [expr {int(ceil(double($x - $half - $x0) / $step))}]
  set last_column [expr {int(floor(double($x + $half - $x0) / $step))}]
  set first_row [expr {int(ceil(double($y - $half - $y0) / $step))}]
  set last_row [expr {int(floor(double($y + $half - $y0) / $step))}]
  set best ""
  set best_distance Inf
  for {set row $first_row} {$row <= $last_row} {incr row} {
    for {set column $first_column} {$column <= $last_column} {incr column} {
      if {![info exists ::spare_open($column,$row)]} {
        continue
      }
      lassign $::spare_sample($column,$row) sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best_distance} {
        set best [list $sx $sy]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Lower the distance to a kind's nearest spare around a new spare
proc spare_cover {kind x y reach x0 y0 step} {
  set first_column [expr {int(ceil(double($x - $reach - $x0) / $step))}]
  set last_column [expr {int(floor(double($x + $reach - $x0) / $step))}]
  set first_row [expr {int(ceil(double($y - $reach - $y0) / $step))}]
  set last_row [expr {int(floor(double($y + $reach - $y0) / $step))}]
  for {set row $first_row} {$row <= $last_row} {incr row} {
    for {set column $first_column} {$column <= $last_column} {incr column} {
      if {![info exists ::spare_sample($column,$row)]} {
        continue
      }
      lassign $::spare_sample($column,$row) sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {![info exists ::spare_distance($kind,$column,$row)] || $distance < $::spare_distance($kind,$column,$row)} {
        set ::spare_distance($kind,$column,$row) $distance
      }
    }
  }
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

# Tie a spare's inputs
# Inputs go low, resets and sets high. Clock pins, and inputs already
# connected, are left alone.
proc spare_tie {block inst tie_inst prefix hi_pin lo_pin} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND CLOCK} || [$mterm getName] eq "CLK"} {
      continue
    }
    if {[$iterm getNet] ne "NULL"} {
      continue
    }
    set level [expr {[$mterm getName] in {RESET_B SET_B} ? "hi" : "lo"}]
    set net [$block findNet ${prefix}_$level]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${prefix}_$level]
      [$tie_inst findITerm [expr {$level eq "hi" ? $hi_pin : $lo_pin}]] connect $net
    }
    $iterm connect $net
  }
}

# Place a group of spares around a point, its tie first
# The tie keeps a free site on each side, the padding that cell_padding.tcl
# gives conb_1 in every later legalisation. Returns the cells' centres by
# kind, or raises an error if the point has no room within reach.
proc spare_group {name point members keep} {
  global block tie masters search rows_y0 row_height site_width dbu hi_pin lo_pin
  lassign $point cx cy
  set where [format "within %.0f um of (%.1f, %.1f)" [expr {$search / double($dbu)}] \
    [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
  set place [spare_take [$tie getWidth] 1 $cx $cy $search $rows_y0 $row_height $site_width]
  if {$place eq ""} {
    error "spares: no room for ${name}_tie $where"
  }
  set tie_inst [spare_place $block $tie ${name}_tie $place]
  dict incr ::spare_kinds tie
  set centres {}
  set insts {}
  foreach member $members {
    lassign $member inst_name kind
    set master [dict get $masters $kind]
    set place [spare_take [$master getWidth] 0 $cx $cy $search $rows_y0 $row_height $site_width]
    if {$place eq ""} {
      error "spares: no room for $inst_name $where"
    }
    lassign $place x y
    set ::spare_farthest [expr {max($::spare_farthest, abs($x + [$master getWidth] / 2 - $cx) + abs($y + $row_height / 2 - $cy))}]
    set inst [spare_place $block $master $inst_name $place]
    dict incr ::spare_kinds $kind
    lappend insts $inst
    lappend centres $kind [list [expr {$x + [$master getWidth] / 2}] [expr {$y + $row_height / 2}]]
  }
  foreach inst $insts {
    spare_tie $block $inst $tie_inst $name $hi_pin $lo_pin
    if {$keep} {
      $inst setDoNotTouch 1
    }
  }
  if {$keep} {
    $tie_inst setDoNotTouch 1
    foreach level {hi lo} {
      set net [$block findNet ${name}_$level]
      if {$net ne "NULL"} {
        $net setDoNotTouch 1
      }
    }
  }
  return [list $centres $insts]
}

# Group the grid kinds into pods
# Kinds whose pitches lie within SPARE_POD_SPREAD of the smallest share a
# grid at that pitch, one tie to each pod of them, since a tie to each gate
# would cost more cells than the tighter pitch does.
set search [expr {int($search_um * $dbu)}]
set fill_margin [expr {int($fill_margin_um * $dbu)}]
set lattices {}
set lattice {}
foreach entry [lsort -integer -index 2 $grid_kinds] {
  lassign $entry kind reach pitch
  if {[llength $lattice] && $pitch > [lindex $lattice 0] * (1.0 + $pod_spread)} {
    lappend lattices $lattice
    set lattice {}
  }
  if {![llength $lattice]} {
    set lattice [list $pitch {}]
  }
  lset lattice 1 [concat [lindex $lattice 1] [list [list $kind $reach]]]
}
lappend lattices $lattice

# Lay each pod grid
# A square grid of pitch p leaves no point farther than p from a corner
# (p/2 along each axis). The grids are offset from one another by a
# low-discrepancy sequence so that the pods interleave. A grid point in an
# SRAM or a blockage, or too near one, moves to the nearest open sample
# within its own grid square, and a square with none gets no pod.
set ::spare_kinds {}
set ::spare_farthest 0
array unset ::spare_distance
set lattice_lines {}
set index 0
set core_rect [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
foreach lattice $lattices {
  lassign $lattice pitch members
  set reaches [concat {*}$members]
  set offset_x [expr {fmod(0.5 + $index * 0.7548776662, 1.0) * $pitch}]
  set offset_y [expr {fmod(0.5 + $index * 0.5698402910, 1.0) * $pitch}]
  set pods 0
  for {set y [expr {[$core yMin] + $offset_y - $pitch}]} {$y < [$core yMax] + $pitch} {set y [expr {$y + $pitch}]} {
    for {set x [expr {[$core xMin] + $offset_x - $pitch}]} {$x < [$core xMax] + $pitch} {set x [expr {$x + $pitch}]} {
      set point [list [expr {int($x)}] [expr {int($y)}]]
      if {![spare_inside {*}$point [list $core_rect]] || [spare_inside {*}$point $cleared]} {
        set point [spare_nearest_sample {*}$point [expr {$pitch / 2}] $sample_x0 $sample_y0 $step]
      }
      if {$point eq ""} {
        continue
      }
      set name [format "spare_p%d_%03d" $index $pods]
      set group [lmap member $members {list ${name}_[lindex $member 0] [lindex $member 0]}]
      lassign [spare_group $name $point $group 1] centres
      foreach {kind centre} $centres {
        spare_cover $kind {*}$centre [dict get $reaches $kind] $sample_x0 $sample_y0 $step
      }
      incr pods
    }
  }

  # Fill the gaps
  # Where a grid point had to move, points of the logic area can lie
  # beyond a kind's reach less SPARE_FILL_MARGIN_UM. A pod goes on each
  # such point in turn, the points covered meanwhile left out.
  set fills 0
  foreach sample $samples {
    lassign $sample column row
    set short 0
    foreach member $members {
      lassign $member kind reach
      if {![info exists ::spare_distance($kind,$column,$row)] || $::spare_distance($kind,$column,$row) > $reach - $fill_margin} {
        set short 1
        break
      }
    }
    if {!$short} {
      continue
    }
    lassign $::spare_sample($column,$row) x y
    set point [spare_nearest_sample $x $y [expr {$pitch / 2}] $sample_x0 $sample_y0 $step]
    if {$point eq ""} {
      set point [list $x $y]
    }
    set name [format "spare_p%d_%03d" $index $pods]
    set group [lmap member $members {list ${name}_[lindex $member 0] [lindex $member 0]}]
    lassign [spare_group $name $point $group 1] centres
    foreach {kind centre} $centres {
      spare_cover $kind {*}$centre [dict get $reaches $kind] $sample_x0 $sample_y0 $step
    }
    incr pods
    incr fills
  }
  lappend lattice_lines [format "spares: grid %d, %s: pitch %.1f um, %d pods, %d of them filling gaps" \
    $index [join [lmap member $members {lindex $member 0}] ", "] [expr {$pitch / double($dbu)}] $pods $fills]
  incr index
}

# Find a clock's flops
# Follow the clock from its port through buffers, inverters and clock
# gates to the flops' clock pins. Returns each flop with the net on its
# clock pin and whether a clock gate lies on the way.
proc spare_domain {block clock pattern} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "spares: no clock port $clock"
  }
  set queue [list [list [$port getNet] 0]]
  set seen {}
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net gated
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set next NULL
      set next_gated $gated
      if {$pin eq "CLK" && [regexp $pattern $master]} {
        lappend found [list $inst $net $gated]
      } elseif {$pin eq "CLK" && [regexp {__s?dlclkp} $master]} {
        set next [$inst findITerm GCLK]
        set next_gated 1
      } elseif {$pin eq "A" && [regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} $master]} {
        set next [$inst findITerm X]
        if {$next eq "NULL"} {
          set next [$inst findITerm Y]
        }
      }
      if {$next ne "NULL" && [$next getNet] ne "NULL"} {
        lappend queue [list [$next getNet] $next_gated]
      }
    }
  }
  return $found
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

proc spare_clear {point cleared half x0 y0 step} {
  if {![spare_inside {*}$point $cleared]} {
    return $point
  }
  set open [spare_nearest_sample {*}$point $half $x0 $y0 $step]
  return [expr {$open eq "" ? $point : $open}]
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Spare flops on each domain's tree
# A domain gets SPARE_FLOP_FRACTION of its flops, never fewer than
# SPARE_DOMAIN_FLOPS, in groups of SPARE_GROUP_FLOPS spread over its
# flops. Their clock pins join the net that clocks most of the domain's
# ungated flops, so that the tree builder hangs them on the tree. Flops,
# and the clock gates below, get no dont_touch: the tree builder stops on
# a dont_touch flop (ODB-0370).
set root_nets {}
set domain_lines {}
foreach clock $spare_clocks {
  set members [spare_domain $block $clock $flop_pattern]
  if {![llength $members]} {
    error "spares: no flops on $clock"
  }
  set counts {}
  foreach member $members {
    lassign $member inst net gated
    if {!$gated} {
      dict incr counts [$net getName]
    }
  }
  if {![dict size $counts]} {
    error "spares: every flop on $clock is behind a clock gate"
  }
  set root [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  dict set root_nets $clock [$block findNet $root]

  # Leave out flops that global placement left over an SRAM or a blockage
  set points {}
  foreach member $members {
    set centre [spare_centre [lindex $member 0]]
    if {![spare_inside {*}$centre $blocked]} {
      lappend points $centre
    }
  }
  if {![llength $points]} {
    error "spares: every flop on $clock lies in an SRAM or a blockage"
  }

  set wanted [expr {max($domain_flops, int(round($flop_fraction * [llength $members])))}]
  set groups [expr {int(ceil(double($wanted) / $group_flops))}]
  set index 0
  foreach point [spare_spread $points $groups] {
    set point [spare_clear $point $cleared $search $sample_x0 $sample_y0 $step]
    set name [format "spare_%s_%02d" $clock $index]
    set group {}
    for {set slot 0} {$slot < $group_flops} {incr slot} {
      lappend group [list [format "%s_%d_%s" $name $slot $flop_kind] $flop_kind]
    }
    lassign [spare_group $name $point $group 0] centres insts
    foreach inst $insts {
      [$inst findITerm CLK] connect [dict get $root_nets $clock]
    }
    incr index
  }
  lappend domain_lines [format "spares: %-8s %5d flops, clock net %s: %3d spare flops in %2d groups" \
    $clock [llength $members] $root [expr {$groups * $group_flops}] $groups]
}

# A spare clock gate beside each register file
# Each entry of SPARE_REGISTER_FILES names a file, the instance prefix of
# its flops, its clock and the flops behind the gate. The gate's clock pin
# joins the domain's root net, its scan enable the scan_en port as every
# register's gate does, and its enable is tied to SPARE_GATE_ENABLE; its
# flops take the gated clock, so that a new register loads all its bits on
# one gated edge without a change to the tree.
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
  error "spares: no scan_en port net for the spare clock gates"
}
set scan_net [$scan_port getNet]
set file_lines {}
foreach {label prefix clock count} $register_files {
  if {![dict exists $root_nets $clock]} {
    error "spares: register file $label on $clock, which has no spare flops"
  }
  set points {}
  foreach inst [$block getInsts] {
    if {[string first "$prefix." [$inst getName]] == 0 && [regexp $flop_pattern [[$inst getMaster] getName]]} {
      lappend points [spare_centre $inst]
    }
  }
  if {![llength $points]} {
    error "spares: no flops under $prefix for register file $label"
  }
  set point [spare_clear [lindex [spare_spread $points 1] 0] $cleared $search $sample_x0 $sample_y0 $step]
  set name spare_$label
  set group [list [list ${name}_gate $gate_kind]]
  for {set slot 0} {$slot < $count} {incr slot} {
    lappend group [list [format "%s_%d_%s" $name $slot $flop_kind] $flop_kind]
  }
  lassign [spare_group $name $point $group 0] centres insts
  set gate_inst [lindex $insts 0]
  [$gate_inst findITerm CLK] connect [dict get $root_nets $clock]
  [$gate_inst findITerm SCE] disconnect
  [$gate_inst findITerm SCE] connect $scan_net
  if {$gate_enable eq "hi"} {
    set net [$block findNet ${name}_hi]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${name}_hi]
      [[$block findInst ${name}_tie] findITerm $hi_pin] connect $net
    }
    [$gate_inst findITerm GATE] disconnect
    [$gate_inst findITerm GATE] connect $net
  }
  set gated_net [odb::dbNet_create $block ${name}_gclk]
  [$gate_inst findITerm GCLK] connect $gated_net
  foreach inst [lrange $insts 1 end] {
    [$inst findITerm CLK] connect $gated_net
  }
  lappend file_lines [format "spares: %-9s %-8s %4d flops under %s, gate and %d flops at (%.1f, %.1f)" \
    $label $clock [llength $points] $prefix $count \
    [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
}
array unset ::spare_free
array unset ::spare_distance
array unset ::spare_sample
array unset ::spare_open
global_connect

# Report
set total 0
foreach kind [concat [lmap entry $grid_kinds {lindex $entry 0}] $flop_kind $gate_kind tie] {
  set count [expr {[dict exists $::spare_kinds $kind] ? [dict get $::spare_kinds $kind] : 0}]
  puts [format "spares: %-10s %4d" $kind $count]
  incr total $count
}
foreach line [concat $lattice_lines $domain_lines $file_lines] {
  puts $line
}
puts [format "spares: %d cells beside %d logic cells (%.2f %%), each within %.1f um of its group's point, in %.1f s" \
  $total $cells [expr {100.0 * $total / $cells}] [expr {$::spare_farthest / double($dbu)}] \
  [expr {([clock milliseconds] - $spare_start) / 1000.0}]]
