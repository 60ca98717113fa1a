# SRAM placement

source [file join [file dirname [file normalize [info script]]] macro_plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_box [$block getCoreArea]
set core [lmap value [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] {
  expr {double($value) / $dbu}
}]

# Find the six SRAMs by their instance names
set found {}
set sizes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set role ""
  foreach candidate {snap0 snap1 grid0 grid1 code rec} {
    if {[regexp "(^|\[./\])$candidate\[./\]" $name]} {
      set role $candidate
    }
  }
  if {$role eq "" || [dict exists $found $role]} {
    error "macros: cannot tell which SRAM $name is"
  }
  dict set found $role $inst
  set size [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
  dict set sizes [string trimright $role 01] $size
}
if {[dict size $found] != 6} {
  error "macros: found [dict size $found] of the six SRAMs: [dict keys $found]"
}

set plan [sram_plan $core $sizes]

# Place and fix them
dict for {role place} [dict get $plan macros] {
  lassign $place x y orient width height
  set inst [dict get $found $role]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macros: %-5s %-30s at %8.2f %8.2f %s" $role [$inst getName] $x $y $orient]
}

# Keep the channels and edge strips free of logic
# Soft blockages stop global placement only, so that repair can still put
# buffers there and the registers at each SRAM's pins sit at its edge.
foreach box [dict get $plan blockages] {
  lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}
puts [format "macros: %d soft blockages, %.1f um spare across" \
  [llength [dict get $plan blockages]] [dict get $plan spare]]

# Cap the density in the thinned boxes
# The cap binds global placement only, and detail_place_prep.tcl removes it
# before legalization.
foreach box [dict get $plan thinned] {
  create_blockage -region $box -max_density $::env(THINNED_DENSITY)
}
puts [format "macros: %d boxes thinned to %s%% density" [llength [dict get $plan thinned]] $::env(THINNED_DENSITY)]
foreach box [dict get $plan eased] {
  create_blockage -region $box -max_density $::env(EASED_DENSITY)
}
puts [format "macros: %d boxes eased to %s%% density" [llength [dict get $plan eased]] $::env(EASED_DENSITY)]
