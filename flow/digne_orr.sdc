# digne_orr constraints for the flow

source $::env(PROJECT_ROOT)/constraints/digne_orr_func.sdc

# Test controls
# Free scan_en and test_mode, which the functional constraints hold low,
# so that repair buffers their nets and the scan paths get hold repair
unset_case_analysis [get_ports {scan_en test_mode}]

# Time scan_en from clk_smp with 40% of its period, the share that the scan
# ports have in shift; paths into other domains take the bounds between
# clocks. The delay counts from the clock's source, not its mean arrival,
# since those bounds leave out clock latency and would else charge the
# tree's depth to these paths twice.
set_input_delay -clock clk_smp -max 4.88 [get_ports scan_en]
set_input_delay -clock clk_smp -min 0.0 [get_ports scan_en]

# Bound test_mode by the longest period, since it holds still in every
# mode and only its net's drive needs repair
set_max_delay 40.0 -ignore_clock_latency -from [get_ports test_mode]
# Leave out hold on test_mode for the same reason
set_false_path -hold -from [get_ports test_mode]

# SRAM clock pins
# The functional constraints give every SRAM clock pin the largest setup
# uncertainty of the clocks, clk_apb's 1.0 ns, because sign-off's constraint
# check reads a pin's value as one for every clock. OpenSTA times each pin
# with its own value, so placement and repair would time clk_smp's paths
# into the SRAMs 0.63 ns and clk_pay's 0.4 ns tighter than their clocks ask.
# Give each pin the largest value of the clocks that reach it instead;
# sign-off times the layout with the functional constraints' value.
foreach pin $sram_clock_pins {
  set values [lmap clock [get_property $pin clocks] { dict get $setup_uncertainty [get_name $clock] }]
  set_clock_uncertainty -setup [lindex [lsort -real $values] end] $pin
}
