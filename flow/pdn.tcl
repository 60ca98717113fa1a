# Power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# met1 rails, met4 straps upright and met5 straps across; the block's
# supply pins are its met5 straps.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -pitch 5.44 -offset 0 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57

# Turned SRAMs
# grid0 and grid1 are turned, so their met4 supply bars run east and west,
# along the met5 straps, which would never cross them. Each bar gets a met5
# strap laid along it for the width of the core: ground bars are centred
# 2.23 um inside the SRAM's long edges and power bars 5.63 um. The regular
# straps step 13.505 um, 50 steps between the two pairs of bars, and are
# set 2.82 um below the lower pair, so that every strap keeps its spacing.
# Each pair of bar straps is one set, since the grid drops a second set
# that lies this close to the first.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set turned_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] in {R90 R270 MXR90 MYR90}} {
    lappend turned_y [expr {double([lindex [$inst getLocation] 1]) / $dbu}]
  }
}
if {[llength [lsort -unique $turned_y]] != 1} {
  error "pdn: the turned SRAMs must share one row, found $turned_y"
}
set bar_y [lindex $turned_y 0]
set span 683.1
set step 13.505
set phase [expr {fmod($bar_y - 2.82 - $core_y, $step)}]
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch [expr {2 * $step}] -offset $phase
add_pdn_stripe -grid core -layer met5 -width 1.6 -nets {VSS VDD} -spacing 1.8 -number_of_straps 1 \
  -offset [expr {$bar_y + 2.23 - $core_y}] -pitch 1000
add_pdn_stripe -grid core -layer met5 -width 1.6 -nets {VDD VSS} -spacing 1.8 -number_of_straps 1 \
  -offset [expr {$bar_y + $span - 5.63 - $core_y}] -pitch 1000
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM supplies
# The SRAMs join the core's met5 straps where these cross or run along
# their met4 bars.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
