# Picture of route-009's new cells

# The new cells are those of route-009 that route-008 lacks, besides filler
# cells; ECO_PICTURE_CELLS lists them. The picture shows the area that
# holds them, with the cells drawn highlighted over the routed layout.
set platform $::env(FLOW_HOME)/platforms/sky130hd
set views $::env(PROJECT_ROOT)/build/flow/views
set out $::env(ECO_PICTURE_FILE)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $views/*.lef] {
  read_lef $lef
}
read_def $::env(ECO_PICTURE_DEF)
set block [ord::get_db_block]

# Find the box around the new logic's own cells, with a margin; repair
# buffers that lie far off are drawn but left outside it
set names [split [string trim [read [open $::env(ECO_PICTURE_CELLS)]]] "\n"]
set units [$block getDbUnitsPerMicron]
set box {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_picture: no cell $name in the layout"
  }
  if {![regexp {^(eco_|u_resweep\.|u_apb\.u_smp_regs\.u_lock_ctrl\.value_q)} $name]} {
    continue
  }
  set bbox [$inst getBBox]
  lassign [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] x0 y0 x1 y1
  if {$box eq {}} {
    set box [list $x0 $y0 $x1 $y1]
  } else {
    lassign $box bx0 by0 bx1 by1
    set box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
  }
}
lassign $box bx0 by0 bx1 by1
set margin [expr {20 * $units}]
set area [list [expr {($bx0 - $margin) / double($units)}] [expr {($by0 - $margin) / double($units)}] \
  [expr {($bx1 + $margin) / double($units)}] [expr {($by1 + $margin) / double($units)}]]
puts "eco_picture: [llength $names] new cells in [format {%.0f %.0f %.0f %.0f} {*}$area] um"

set draw {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Nets/*" visible false
  foreach name $names {
    gui::highlight_inst $name 0
  }
  save_image -area $area -width 640 $out
  puts [format "eco_picture: wrote %s, %.0f kB" $out [expr {[file size $out] / 1024.0}]]
}
gui::show $draw false

if {[file size $out] > 400 * 1024} {
  error "eco_picture: $out is over 400 kB"
}
