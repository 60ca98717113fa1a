# Outline from the synthesized area

source [file join [file dirname [file normalize [info script]]] macro_plan.tcl]

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Measure the cells
# Flops are counted at the size of their scan twins, which replace them
# in the floorplan step.
set synth_area 0.0
set cell_area 0.0
set sizes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master isBlock]} {
    set name [$master getName]
    if {[string match *8x1024* $name]} {
      dict set sizes snap [list $width $height]
    } elseif {[string match *32x512* $name]} {
      dict set sizes grid [list $width $height]
    } elseif {[string match *32x256* $name]} {
      dict set sizes code [list $width $height]
    }
    continue
  }
  set synth_area [expr {$synth_area + $width * $height}]
  set twin [$db findMaster [regsub {^sky130_fd_sc_hd__df} [$master getName] sky130_fd_sc_hd__sdf]]
  if {[regexp {^sky130_fd_sc_hd__df} [$master getName]] && $twin ne "NULL"} {
    set width [expr {double([$twin getWidth]) / $dbu}]
  }
  set cell_area [expr {$cell_area + $width * $height}]
}
foreach kind {snap grid code} {
  if {![dict exists $sizes $kind]} {
    error "floorplan: the netlist has no $kind SRAM"
  }
}

# Find the core height by bisection
# The placeable core grows with the height, so the height that holds the
# cells at the target utilization is found by halving the interval.
set target $::env(CORE_UTILIZATION_TARGET)
set aspect $::env(CORE_ASPECT)
set low 500.0
set high 4000.0
while {$high - $low > 0.05} {
  set height [expr {($low + $high) / 2}]
  set core [list 0.0 0.0 [expr {$aspect * $height}] $height]
  set placeable [sram_placeable $core [sram_plan $core $sizes]]
  if {$placeable <= 0 || $cell_area / $placeable > $target} {
    set low $height
  } else {
    set high $height
  }
}

# Snap to rows and sites
# A layout that replaces an earlier one in the chip keeps that one's core:
# CORE_ROWS and CORE_SITES then give it, and the search above only reports.
set rows [expr {int(ceil($high / 2.72))}]
set sites [expr {int(ceil($aspect * $rows * 2.72 / 0.46))}]
puts [format "floorplan: core from the cell area  %d rows of %d sites" $rows $sites]
if {[info exists ::env(CORE_ROWS)] && [info exists ::env(CORE_SITES)]} {
  set rows $::env(CORE_ROWS)
  set sites $::env(CORE_SITES)
  puts [format "floorplan: core kept                %d rows of %d sites" $rows $sites]
}
set core_w [expr {$sites * 0.46}]
set core_h [expr {$rows * 2.72}]
set margin_x [expr {ceil($::env(CORE_MARGIN_UM) / 0.46) * 0.46}]
set margin_y [expr {ceil($::env(CORE_MARGIN_UM) / 2.72) * 2.72}]
set core [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]
set plan [sram_plan $core $sizes]
set placeable [sram_placeable $core $plan]
set spare [dict get $plan spare]
set band [dict get $plan band]

# Report
puts [format "floorplan: synthesized cell area   %10.0f um2" $synth_area]
puts [format "floorplan: with scan flops         %10.0f um2" $cell_area]
puts [format "floorplan: core                    %8.2f x %.2f um" $core_w $core_h]
puts [format "floorplan: placeable core          %10.0f um2" $placeable]
puts [format "floorplan: utilization             %10.1f %%" [expr {100.0 * $cell_area / $placeable}]]
puts [format "floorplan: spare width             %10.1f um" $spare]
puts [format "floorplan: band under west column  %10.1f um" $band]

# Check the fit
if {$spare < $::env(MACRO_SPARE_MIN_UM)} {
  error [format "floorplan: the macro row leaves %.1f um across, under the %s um margin" $spare $::env(MACRO_SPARE_MIN_UM)]
}
if {$band < 2 * $::env(MACRO_EDGE_UM)} {
  error [format "floorplan: the west column leaves a band of %.1f um under it" $band]
}

# Write the outline for the flow
set die_w [expr {$core_w + 2 * $margin_x}]
set die_h [expr {$core_h + 2 * $margin_y}]
set out [open $::env(OUTLINE_FILE) w]
puts $out [format "export DIE_AREA = 0 0 %.2f %.2f" $die_w $die_h]
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" {*}$core]
puts $out [format "export SYNTH_CELL_AREA = %.0f" $synth_area]
puts $out [format "export FLOORPLAN_CELL_AREA = %.0f" $cell_area]
close $out
puts "floorplan: wrote $::env(OUTLINE_FILE)"
