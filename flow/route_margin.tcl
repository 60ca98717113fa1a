# Margin of the route check
#
# Routes the database afresh as the route check does, with each layer's
# capacity derate raised by ROUTE_MARGIN (a share of the tracks, such as
# 0.02), and reports the gcell edges left over capacity. The route check
# itself is this at a margin of 0.

set flow_dir [file dirname [file normalize [info script]]]
read_db $::env(STAGE_DB)
source $flow_dir/route_layers.tcl

# the flow's derates, each raised by the margin
rename set_global_routing_layer_adjustment flow_layer_adjustment
proc set_global_routing_layer_adjustment {layer value} {
  puts [format "route_margin: %s derate %.2f" $layer [expr {$value + $::env(ROUTE_MARGIN)}]]
  flow_layer_adjustment $layer [expr {$value + $::env(ROUTE_MARGIN)}]
}
source $flow_dir/route_adjust.tcl
rename set_global_routing_layer_adjustment {}
rename flow_layer_adjustment set_global_routing_layer_adjustment
set margin $::env(ROUTE_MARGIN)

set block [ord::get_db_block]
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  odb::dbMarkerCategory_destroy $category
}
global_route -congestion_iterations 30 -allow_congestion
set category [$block findMarkerCategory "Global route"]
set edges [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts [format "route_margin: derates raised by %.2f: %d gcell edges over capacity" $margin $edges]
