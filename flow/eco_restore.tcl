# Base cells of an ECO back to their own state

read_db $::env(ECO_ROUTED_DB)
set block [ord::get_db_block]

# Unlock each cell that the ECO held, and give back its dont_touch
set record [open $::env(ECO_HELD_CELLS)]
set count 0
while {[gets $record line] >= 0} {
  lassign $line name held
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_restore: the held cell $name is gone"
  }
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    error "eco_restore: $name is no longer locked"
  }
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch $held
  incr count
}
close $record
puts "eco_restore: $count cells unlocked"
write_db $::env(ECO_ROUTED_DB)
