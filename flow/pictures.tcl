# Layout pictures, doc/layout.png among them

# Pictures are drawn from the stage DEFs, since the layout tool draws none.
# The final layout's picture is written straight to doc/layout.png by the
# pictures target, so the committed picture is always this script's output.
# The congestion map comes from a global route of the post-tree DEF on the
# same layers and capacities as the flow's own.

set platform $::env(FLOW_HOME)/platforms/sky130hd
set views $::env(PROJECT_ROOT)/build/flow/views
set stage $::env(PICTURE_STAGE)
set out $::env(PICTURE_FILE)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $views/*.lef] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Keep the pictures small, the congestion map the smallest since its
# cells compress least
set width [expr {$stage eq "congestion" ? 480 : 640}]
set limit [expr {[info exists ::env(PICTURE_LIMIT_KB)] ? $::env(PICTURE_LIMIT_KB) : 300}]

# Draw in the viewer, which runs hidden and leaves once the picture is saved
if {$stage eq "congestion"} {
  source $::env(PROJECT_ROOT)/flow/route_layers.tcl
  source $::env(PROJECT_ROOT)/flow/route_adjust.tcl
  global_route -congestion_report_file [file rootname $out].rpt -allow_congestion
}
set draw {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  switch $stage {
    congestion {
      gui::set_display_controls "Nets/*" visible false
      gui::set_display_controls "Instances/StdCells/*" visible false
      gui::set_display_controls "Heat Maps/Routing Congestion" visible true
      gui::set_heatmap Routing ShowLegend 1
    }
    placed {
      gui::set_display_controls "Nets/*" visible false
    }
  }
  save_image -width $width $out
  puts [format "pictures: wrote %s, %.0f kB" $out [expr {[file size $out] / 1024.0}]]
}
gui::show $draw false

# Keep every picture small enough to commit
if {[file size $out] > $limit * 1024} {
  error "pictures: $out is over $limit kB"
}
