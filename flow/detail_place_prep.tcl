# Ahead of detailed placement

# Drop the density caps once global placement has spread the cells, since
# the legalizer takes a partial blockage for a hard one and fails on the
# taps under it.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

source [file join [file dirname [file normalize [info script]]] cell_padding.tcl]
