# Pin placement

source [file join [file dirname [file normalize [info script]]] macro_plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_w [expr {double([$die xMax]) / $dbu}]
set die_h [expr {double([$die yMax]) / $dbu}]
set core_box [$block getCoreArea]
set core [lmap value [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] {
  expr {double($value) / $dbu}
}]

# Bits of a bus, lowest first
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Place a row of pins on the south edge, centred on a point
# Pins stand on met2 tracks (0.23 um plus a multiple of 0.46 um), ten
# tracks apart.
proc south_row {pins centre} {
  set pitch 4.6
  set start [expr {$centre - $pitch * ([llength $pins] - 1) / 2.0}]
  set start [expr {0.23 + round(($start - 0.23) / 0.46) * 0.46}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer met2 -location [list $start 1.0] -pin_size {0.28 2.0}
    set start [expr {$start + $pitch}]
  }
}

# Place a column of pins on a side edge, from a height upwards
# Pins stand on met3 tracks (0.34 um plus a multiple of 0.68 um), seven
# tracks apart.
proc side_column {pins x bottom} {
  set pitch 4.76
  set y [expr {0.34 + round(($bottom - 0.34) / 0.68) * 0.68}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer met3 -location [list $x $y] -pin_size {2.0 0.3}
    set y [expr {$y + $pitch}]
  }
}

# Find the columns from the SRAM sizes
set sizes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set size [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
    switch -glob [$master getName] {
      *8x1024* { dict set sizes snap $size }
      *32x512* { dict set sizes grid $size }
      *32x256* { dict set sizes code $size }
    }
  }
}
set macros [dict get [sram_plan $core $sizes] macros]
lassign [dict get $macros snap0] snap_x snap_y orient snap_w
lassign [dict get $macros rec] rec_x rec_y orient rec_w

# Sample bus under the west column
set sample_pins [concat [bus_bits smp_data 16] smp_valid]
south_row $sample_pins [expr {$snap_x + $snap_w / 2}]

# APB under the stem
set apb_pins [concat [bus_bits apb_paddr 12] apb_psel apb_penable apb_pwrite \
  [bus_bits apb_pwdata 32] [bus_bits apb_prdata 32] apb_pready apb_pslverr]
south_row $apb_pins [expr {($snap_x + $snap_w + $rec_x) / 2}]

# Record link under the east column
set record_pins [concat [bus_bits rec_data 64] rec_valid rec_ready]
south_row $record_pins [expr {$rec_x + $rec_w / 2}]

# Clocks, resets and scan inputs low on the west edge
set west_pins [concat clk_smp rst_smp_n clk_ref rst_ref_n test_mode scan_en [bus_bits scan_in 16]]
side_column $west_pins 1.0 [expr {[lindex $core 1] + 20}]

# Clocks, resets and scan outputs low on the east edge
set east_pins [concat clk_pay rst_pay_n clk_apb rst_apb_n [bus_bits scan_out 16]]
side_column $east_pins [expr {$die_w - 1.0}] [expr {[lindex $core 1] + 20}]

puts "pins: [llength $sample_pins] sample, [llength $apb_pins] APB, [llength $record_pins] record link on the south edge"
puts "pins: [llength $west_pins] on the west edge, [llength $east_pins] on the east edge"
