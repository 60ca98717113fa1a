# Mapping of the ECO's logic

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set out $::env(ECO_MAP_OUT)
file mkdir [file dirname $out]

read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# Cells left out
# With ECO_CELL_KINDS the logic may use only those kinds, as on spare cells.
# Otherwise the design's own synthesis bars the same cells.
if {[info exists ::env(ECO_CELL_KINDS)] && $::env(ECO_CELL_KINDS) ne ""} {
  set kinds $::env(ECO_CELL_KINDS)
  set barred {}
  foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {[lsearch -exact $kinds [string map {sky130_fd_sc_hd__ {}} $name]] < 0} {
      lappend barred $name
    }
  }
  set_dont_use $barred
} else {
  set_dont_use {
    sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
  }
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Registers keep their names, as in the design's own synthesis
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(ECO_MAP_TOP) {*}$::env(ECO_MAP_FILES)
if {[info exists ::env(ECO_MAP_PERIOD)] && $::env(ECO_MAP_PERIOD) ne ""} {
  synthesize -period $::env(ECO_MAP_PERIOD)
} else {
  synthesize -goal area
}
write_netlist -flat $out
report_cell_usage -flat > [file rootname $out].cells.txt
