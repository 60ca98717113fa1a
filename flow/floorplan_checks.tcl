# Floorplan checks

# Every SRAM must be fixed inside the core, on the manufacturing grid and
# clear of the others, and joined to both supplies; the grid must reach
# every supply pin.

set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set faults {}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 6} {
  lappend faults "[llength $macros] SRAMs in the design, not six"
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
  foreach {pin kind} {vccd1 POWER vssd1 GROUND} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend faults "$name/$pin is not on a $kind net"
    }
  }
}

# Supply nets
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "$net: $message"
  }
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "floorplan_checks: $fault"
  }
  error "floorplan_checks: [llength $faults] faults"
}
puts "floorplan_checks: six SRAMs fixed, clear and supplied; VDD and VSS grids whole"
