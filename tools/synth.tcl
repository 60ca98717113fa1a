# Synthesis of digne_orr

set top digne_orr
set out $::env(SYNTH_OUT)
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set views $::env(SRAM_VIEWS)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Slow corner first, since it sets the units, and the SRAMs last
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [lsort [glob $views/sky130_sram_*.lib]] {
  read_liberty $lib
}

# Technology wires and cell sizes
read_lef -tech $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $views/sky130_sram_*.lef]] {
  read_lef $lef
}

# Cells left out
# Probe and low-power cells are barred by the platform. Enable flops have
# only a slow scan twin, and scan flops come in by the swap after the
# floorplan, so neither is mapped here.
set_dont_use {
  sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Registers keep their names, polarity and twins for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart so that cells can be counted by unit
set_keep_hierarchy {*}$::env(SYNTH_UNITS)

read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# gatesyn reads a clock uncertainty set on a pin for every clock, where it
# is larger (SDC-002). The SDC gives the SRAM clock pins the largest setup
# uncertainty of its clocks, clk_apb's 1.0 ns, which would raise every
# clock to it. Set each clock's own value again, from the SDC's table, so
# that synthesis times the clocks' registers as the SDC does.
set channel [open $::env(SYNTH_SDC)]
set sdc_text [read $channel]
close $channel
if {![regexp -line {^set setup_uncertainty \{([^\}]+)\}$} $sdc_text -> setup_uncertainty]} {
  error "synth: $::env(SYNTH_SDC) has no setup_uncertainty table"
}
dict for {clock value} $setup_uncertainty {
  set_clock_uncertainty -setup $value [get_clocks $clock]
}

# Instantiated clock gates stay, enabled or not
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]

synthesize -stages $out/stages

# Results
write_netlist -flat -paths $out/$top.v
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
write_register_record -flat $out/registers.tsv
report_self_check > $out/self_check.txt
