# Global routing capacity

# Derate the lower layers more than the upper ones, where cell pins and
# supply rails take tracks. Set here, ahead of global routing only, since
# the placer reads these values too and would inflate the cells. met1
# keeps 60% of its tracks, because at 55% the approach to the band under
# rec was left a track short after repair, while the detailed router routed
# every such layout with no violation.
set_global_routing_layer_adjustment met1 0.40
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

source [file join [file dirname [file normalize [info script]]] cell_padding.tcl]
