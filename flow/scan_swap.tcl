# Scan flop swap

# Every flop takes its scan twin (sky130_fd_sc_hd__df* to sdf*) with the
# same name and connections. Scan data and enable stay open until the
# chains are stitched after global placement.

set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set kinds {}

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__df} $name]} {
    continue
  }
  set twin [$db findMaster [regsub {^sky130_fd_sc_hd__df} $name sky130_fd_sc_hd__sdf]]
  if {$twin eq "NULL"} {
    error "scan_swap: $name has no scan twin"
  }

  # Note the connections, then rebuild the instance on the twin
  set instance_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $instance_name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }

  incr swapped
  dict incr kinds $name
}

dict for {name count} $kinds {
  puts [format "scan_swap: %6d %s" $count $name]
}
puts "scan_swap: $swapped flops take their scan twins"
