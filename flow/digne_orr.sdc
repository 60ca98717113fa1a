# digne_orr constraints for the flow

source $::env(PROJECT_ROOT)/constraints/digne_orr_func.sdc

# Test controls
# Free scan_en and test_mode, which the functional constraints hold low,
# so that repair buffers their nets and the scan paths get hold repair
unset_case_analysis [get_ports {scan_en test_mode}]

# Time both from clk_smp with 40% of its period, the share that the scan
# ports have in shift; paths into other domains take the bounds between
# clocks
set outside [at_mean_arrival clk_smp]
set_input_delay {*}$outside -max 4.88 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
