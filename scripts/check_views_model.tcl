# Stand-in top timed on the block's abstract and model

source [file join [file dirname [file normalize [info script]]] check_views_arcs.tcl]

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $::env(CHECK_LEF)
read_liberty $::env(CHECK_MODEL)
read_verilog $::env(CHECK_TOP)
link_design digne_orr_top

# Drive the block's clocks from the top's ports
# The top's ports reach the block's pins without wire, as flat timing
# starts at those pins. The top applies the block's own derates, which
# the model's clock-to-output arcs leave to it.
read_sdc $::env(CHECK_SDC)
set_port_conditions $::env(CHECK_PORTS)

write_port_arcs $::env(CHECK_PORTS) $::env(CHECK_RESULT)
