# Global-route overflow check

# Route the database afresh on the flow's layers and capacities, and count
# the gcell edges left over capacity. The router marks each of them, and
# keeps the marks of the flow's own routes in the database, so those are
# cleared first.
set flow_dir [file dirname [file normalize [info script]]]
read_db $::env(STAGE_DB)
source $flow_dir/route_layers.tcl
source $flow_dir/route_adjust.tcl

set block [ord::get_db_block]
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  odb::dbMarkerCategory_destroy $category
}
global_route -congestion_iterations 30 -congestion_report_file $::env(ROUTE_CHECK_REPORT) -allow_congestion

# Count the marked edges
set category [$block findMarkerCategory "Global route"]
set edges [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
if {$edges > 0} {
  error "route_check: $edges places over capacity, listed in $::env(ROUTE_CHECK_REPORT)"
}
puts "route_check: no gcell edge over capacity"
