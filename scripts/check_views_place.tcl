# Stand-in top: the abstract placed and routed to

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(CHECK_LEF)
read_verilog $::env(CHECK_TOP)
link_design digne_orr_top

# Size the die round the block
# The margins are whole multiples of the track pitches of met1 to met5 and
# of the row height, so that the block's pins stay on the top's tracks.
set master [[ord::get_db] findMaster digne_orr]
if {$master eq "NULL"} {
  error "check_views: the abstract has no macro digne_orr"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block_width [expr {double([$master getWidth]) / $dbu}]
set block_height [expr {double([$master getHeight]) / $dbu}]
set margin_x 78.2
set margin_y 40.8
set die_width [expr {$block_width + 2 * $margin_x}]
set die_height [expr {$block_height + 2 * $margin_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site unithd
source $platform/make_tracks.tcl

# Place the block and the top's pins
place_macro -macro_name u_block -location [list $margin_x $margin_y] -orientation R0 -exact
set instance [[ord::get_db_block] findInst u_block]
$instance setPlacementStatus FIRM
puts "check_views: place: block $block_width x $block_height um at $margin_x $margin_y in a die of $die_width x $die_height um"
place_pins -hor_layers met3 -ver_layers met2
check_placement -verbose

# Route every port of the block to its top pin
set_routing_layers -signal met1-met4
global_route
detailed_route -output_drc $::env(CHECK_OUT)/place_drc.rpt -verbose 0
set faults [check_wiring]

# Count the block pins left unconnected
set open 0
set joined 0
foreach iterm [$instance getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr open
    puts "check_views: place: [[$iterm getMTerm] getName] has no wire"
  } else {
    incr joined
  }
}
set channel [open $::env(CHECK_OUT)/place_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "check_views: place: $joined block pins routed, $open without wire, $faults wiring faults, $violations routing violations"
