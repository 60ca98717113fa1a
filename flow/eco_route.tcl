# ECO connections and routing on a routed database

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set touched [dict create]

# Create a net of the patch
proc eco_net {name} {
  global block touched
  if {[$block findNet $name] ne "NULL"} {
    error "eco_route: net $name exists already"
  }
  odb::dbNet_create $block $name
  dict set touched $name 1
}

# Add a cell of the patch near the place given, for legalization
set new_cells {}
proc eco_cell {name master x y} {
  global block new_cells
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco_route: no master $master"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco_route: instance $name exists already"
  }
  set inst [odb::dbInst_create $block $cell $name]
  set units [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
}

# Move a pin onto a net, and mark both nets for routing
proc eco_connect {instance pin net} {
  global block touched
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "eco_route: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_route: no pin $pin on $instance"
  }
  set target [$block findNet $net]
  if {$target eq "NULL"} {
    error "eco_route: no net $net"
  }
  # Spare cells and their tie nets are held with dont_touch, which bars any
  # change of their pins
  set old [$iterm getNet]
  set objects [list $inst $target]
  if {$old ne "NULL"} {
    lappend objects $old
  }
  set held {}
  foreach object $objects {
    lappend held [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $target
  foreach object $objects state $held {
    $object setDoNotTouch $state
  }
  dict set touched $net 1
}

# Routing layers and capacity as in the flow
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source [file join [file dirname [file normalize [info script]]] route_layers.tcl]
source [file join [file dirname [file normalize [info script]]] route_adjust.tcl]
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "all"}]
if {$reroute eq "touched"} {
  global_route -start_incremental
}
source $::env(ECO_CONNECTIONS)
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  source $::env(ECO_EDITS)
}

# Place the new cells in free sites
# Every cell of the base layout is locked while the filler cells make way
# for the new ones, so that only the new cells move, and filler cells then
# take the sites that are left.
if {[llength $new_cells] > 0} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source [file join [file dirname [file normalize [info script]]] cell_padding.tcl]
  detailed_placement
  # The flow's own step fills the sites left when it routes the patch
  if {$reroute ni {flow flow_touched}} {
    filler_placement $::env(FILL_CELLS)
  }
  # The flow's routing steps repair slews and timing with new buffers and
  # sizes of the new cells only: the cells of the base layout stay locked
  # and dont_touch until flow/eco_restore.tcl sets them back.
  if {$reroute in {flow flow_touched}} {
    set record [open $::env(ECO_REPORT_DIR)/held_cells.txt w]
    foreach inst $locked {
      puts $record "[$inst getName] [$inst isDoNotTouch]"
      $inst setDoNotTouch 1
    }
    close $record
  } else {
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  # join the supply pins of the new cells and filler cells as the grid does
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
  global_connect
  puts "eco_route: [llength $new_cells] new cells placed"
}

# Drop the old wires of every net whose pins changed, or of every net
# With touched nets alone, the detailed router keeps the other wires as they
# are and found no room for the new ones beside them (31,841 violations left
# on met1 and met2 around the spare clusters, 10,933 around new cells), so
# a full route of the changed placement is the default.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {$reroute in {touched flow_touched} && ![dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco_route: $rerouted nets to route"

# Hand the placed patch to the flow's routing steps
if {$reroute in {flow flow_touched}} {
  write_db $::env(ECO_DB)
  puts "eco_route: wires removed, the flow routes from here"
  exit
}
if {$reroute eq "all"} {
  pin_access
  global_route -congestion_report_file $::env(ECO_REPORT_DIR)/congestion.rpt -congestion_iterations 30
} else {
  global_route -end_incremental -congestion_report_file $::env(ECO_REPORT_DIR)/congestion.rpt
}

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_REPORT_DIR)/route_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "eco_route: $violations violations after detailed routing"

write_db $::env(ECO_DB)
write_def $::env(ECO_DEF)
write_verilog $::env(ECO_NETLIST)
if {$violations > 0} {
  error "eco_route: $violations routing violations"
}
