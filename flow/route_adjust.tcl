# Global routing capacity

# Derate the lower layers more than the upper ones, where cell pins and
# supply rails take tracks. Set here, ahead of global routing only, since
# the placer reads these values too and would inflate the cells.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

source [file join [file dirname [file normalize [info script]]] cell_padding.tcl]
