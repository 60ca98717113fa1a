# SRAM arrangement

# The six SRAMs stand on three sides of the core: snap1 above snap0 in the
# west column, grid0 and grid1 turned in the north centre, code above rec
# in the east column. Top edges sit on the grid that routed cleanly above
# SRAMs, so every place is rounded down to it. All sizes are in microns.

# Round a top edge down onto the SRAM grid
proc sram_top {limit} {
  set pitch $::env(MACRO_TOP_PITCH_UM)
  set offset $::env(MACRO_TOP_OFFSET_UM)
  return [expr {floor(($limit - $offset) / $pitch) * $pitch + $offset}]
}

# Round onto the placement site from the core edge
proc site_up {x origin} {
  return [expr {$origin + ceil(($x - $origin) / 0.46 - 1e-6) * 0.46}]
}

proc site_down {x origin} {
  return [expr {$origin + floor(($x - $origin) / 0.46 + 1e-6) * 0.46}]
}

# Plan the macros and the soft blockages for a core box
# sizes: dict of snap, grid and code, each {width height} in R0.
# Returns a dict: macros (name {x y orient width height}), blockages
# (list of {x0 y0 x1 y1}), thinned (boxes of lower density, same form),
# spare (width left for the east channel) and band (height left under the
# west column).
proc sram_plan {core sizes} {
  lassign $core cx0 cy0 cx1 cy1
  set edge $::env(MACRO_EDGE_UM)
  set gap $::env(MACRO_GAP_UM)
  lassign [dict get $sizes snap] snap_w snap_h
  lassign [dict get $sizes grid] grid_long grid_short
  lassign [dict get $sizes code] code_w code_h

  # West column
  set snap_x [site_up [expr {$cx0 + $edge}] $cx0]
  set snap1_y [expr {[sram_top [expr {$cy1 - $edge}]] - $snap_h}]
  set snap0_y [expr {[sram_top [expr {$snap1_y - $gap}]] - $snap_h}]
  set snap_x1 [expr {$snap_x + $snap_w}]

  # North centre, turned so that the long side runs north
  set grid_w $grid_short
  set grid_h $grid_long
  set grid_y [expr {[sram_top [expr {$cy1 - $edge}]] - $grid_h}]
  set grid0_x [site_up [expr {$snap_x1 + $gap}] $cx0]
  set grid1_x [site_up [expr {$grid0_x + $grid_w + $gap}] $cx0]
  set grid1_x1 [expr {$grid1_x + $grid_w}]

  # East column
  set code_x [site_down [expr {$cx1 - $edge - $code_w}] $cx0]
  set code_y [expr {[sram_top [expr {$cy1 - $edge}]] - $code_h}]
  set rec_y [expr {[sram_top [expr {$code_y - $gap}]] - $code_h}]
  set code_x1 [expr {$code_x + $code_w}]

  set macros [dict create \
    snap1 [list $snap_x $snap1_y R0 $snap_w $snap_h] \
    snap0 [list $snap_x $snap0_y R0 $snap_w $snap_h] \
    grid0 [list $grid0_x $grid_y R90 $grid_w $grid_h] \
    grid1 [list $grid1_x $grid_y MXR90 $grid_w $grid_h] \
    code [list $code_x $code_y R0 $code_w $code_h] \
    rec [list $code_x $rec_y MX $code_w $code_h]]

  # Edge strips and channels, none overlapping another
  # The east channel is kept free across its whole width, since it carries
  # the code and rec SRAMs' port nets to the stem; with only 60 um free
  # beside grid1, global routing overflowed at its mouth. Its last 60 um
  # beside rec stay free down past rec's south-west corner, and so do the
  # first 60 um under rec, because the port nets turn there into the
  # traffic that enters the band under rec.
  set blockages [list \
    [list $cx0 $snap0_y $snap_x $cy1] \
    [list $snap_x [expr {$snap1_y + $snap_h}] $snap_x1 $cy1] \
    [list $snap_x [expr {$snap0_y + $snap_h}] $snap_x1 $snap1_y] \
    [list $snap_x1 $grid_y $grid0_x $cy1] \
    [list $grid0_x [expr {$grid_y + $grid_h}] $grid1_x1 $cy1] \
    [list [expr {$grid0_x + $grid_w}] $grid_y $grid1_x [expr {$grid_y + $grid_h}]] \
    [list $grid1_x1 $grid_y $code_x $cy1] \
    [list $code_x1 $rec_y $cx1 $cy1] \
    [list $code_x [expr {$code_y + $code_h}] $code_x1 $cy1] \
    [list $code_x [expr {$rec_y + $code_h}] $code_x1 $code_y] \
    [list [expr {$code_x - $gap}] [expr {$rec_y - $gap}] $code_x $grid_y] \
    [list $code_x [expr {$rec_y - $gap}] [expr {$code_x + $gap}] $rec_y]]

  # Thinned approach to the band under rec
  # Every net into the band under rec passes west of its corner, between
  # the corner's height and 150 um below it, so the cells there are spread
  # thinner to leave tracks for that traffic. The box reaches 300 um west
  # of the corner, to where the overflowed edges ended.
  set thinned [list [list [expr {$code_x - 5 * $gap}] [expr {$rec_y - 2.5 * $gap}] \
    [expr {$code_x + $gap}] $rec_y]]

  # Eased ring west, south and north of the thinned box
  # Cells kept out of the thinned box gathered at its edges, where the
  # global route then ran a track over, so the density steps down to the
  # box through boxes of a middle cap. The north box ends at the channel
  # west of rec.
  set eased [list \
    [list [expr {$code_x - 8 * $gap}] [expr {$rec_y - 2.5 * $gap}] [expr {$code_x - 5 * $gap}] $rec_y] \
    [list [expr {$code_x - 5 * $gap}] $cy0 [expr {$code_x + $gap}] [expr {$rec_y - 2.5 * $gap}]] \
    [list [expr {$code_x - 8 * $gap}] $rec_y [expr {$code_x - $gap}] [expr {$rec_y + $gap}]]]

  set spare [expr {$code_x - $grid1_x1 - $gap}]
  set band [expr {$snap0_y - $cy0}]
  return [dict create macros $macros blockages $blockages thinned $thinned eased $eased spare $spare band $band]
}

# Area that cells may take in a core box
proc sram_placeable {core plan} {
  lassign $core cx0 cy0 cx1 cy1
  set area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
  dict for {name place} [dict get $plan macros] {
    lassign $place x y orient width height
    set area [expr {$area - $width * $height}]
  }
  foreach box [dict get $plan blockages] {
    lassign $box x0 y0 x1 y1
    set area [expr {$area - ($x1 - $x0) * ($y1 - $y0)}]
  }
  return $area
}
