# DIGNE-ORR functional mode

# Clocks
create_clock -name clk_smp -period 12.2 [get_ports clk_smp]
create_clock -name clk_ref -period 24.4 [get_ports clk_ref]
create_clock -name clk_pay -period 20.0 [get_ports clk_pay]
create_clock -name clk_apb -period 40.0 [get_ports clk_apb]

# Setup uncertainty by clock, whose largest the SRAM clock pins take
set setup_uncertainty {clk_smp 0.37 clk_ref 0.5 clk_pay 0.6 clk_apb 1.0}
dict for {clock value} $setup_uncertainty {
  set_clock_uncertainty -setup $value [get_clocks $clock]
}
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Hold scan_en low because the chains never shift in functional mode
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode low so that the internal resets and SRAM selects act
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Slew limit
# Hold every pin to 0.5 ns, the SRAM library's own default, because the
# 0.04 ns that the SRAMs give their address and mask pins lies below any
# cell's reach
set_max_transition 0.5 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derates by corner
# The kit gives the SRAMs a typical model only (TT, 1.8 V, 25 C). Their delays
# and their own setup checks are scaled to the session's corner by bounds taken
# from the kit's standard cells, never by less than 10%, as the integration
# notes derive. Sign-off names the corner, the flow's one-corner sessions set
# SDC_CORNER, and a session with several corners takes the bounds of all.
set sram_corner all
if {[info exists ::SIGNOFF_CORNER]} {
  set sram_corner $::SIGNOFF_CORNER
} elseif {[info exists ::env(SDC_CORNER)]} {
  set sram_corner $::env(SDC_CORNER)
}
switch -glob -- $sram_corner {
  ss_* { lassign {0.90 2.14 3.52 0.006} delay_early delay_late check_late hold_margin }
  ff_* { lassign {0.55 1.10 1.10 0.024} delay_early delay_late check_late hold_margin }
  tt_* { lassign {0.90 1.10 1.10 0.006} delay_early delay_late check_late hold_margin }
  default { lassign {0.55 2.14 3.52 0.024} delay_early delay_late check_late hold_margin }
}
set srams [get_lib_cells */sky130_sram_*]
set_timing_derate -early $delay_early -cell_delay $srams
set_timing_derate -late $delay_late -cell_delay $srams
set_timing_derate -late $check_late -cell_check $srams

# Add the SRAMs' hold bound as hold uncertainty at the SRAM clock pins that a
# clock reaches, because their hold checks are negative (-0.056 ns) and an
# early check derate below 1 would read as a relief. OpenSTA takes a pin's
# uncertainty in place of its clock's for setup and hold alike, so each such
# pin gets both: for hold the clock's 0.05 ns plus the bound, and for setup
# the table's largest value. Sign-off's constraint check reads a pin's value
# as one for every clock, so one value no less than any clock's serves all
# the pins, even where it is more than the pin's own clock gives. A pin tied
# off gets neither, since no check is made there.
set sram_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] -filter "name =~ clk*"] {
  if {[llength [get_property $pin clocks]]} {
    lappend sram_clock_pins $pin
  }
}
set sram_setup [lindex [lsort -real [dict values $setup_uncertainty]] end]
set_clock_uncertainty -setup $sram_setup $sram_clock_pins
set_clock_uncertainty -hold [expr {0.05 + $hold_margin}] $sram_clock_pins

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Sample bus
set smp_inputs [get_ports {smp_data[*] smp_valid}]
set outside [at_mean_arrival clk_smp]
set_input_delay {*}$outside -max 5.5 $smp_inputs
set_input_delay {*}$outside -min 1.0 $smp_inputs

# Record link
set outside [at_mean_arrival clk_pay]
set_input_delay {*}$outside -max 9.0 [get_ports rec_ready]
set_input_delay {*}$outside -min 0.0 [get_ports rec_ready]
set rec_outputs [get_ports {rec_data[*] rec_valid}]
set_output_delay {*}$outside -max 10.0 $rec_outputs
set_output_delay {*}$outside -min 0.0 $rec_outputs

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set outside [at_mean_arrival clk_apb]
set_input_delay {*}$outside -max 16.0 $apb_inputs
set_input_delay {*}$outside -min 0.0 $apb_inputs
set_output_delay {*}$outside -max 16.0 $apb_outputs
set_output_delay {*}$outside -min 0.0 $apb_outputs

# Resets
# Bound each raw reset by the shortest period because it asserts
# asynchronously and reaches only reset synchronizers, whose release is
# retimed in their own domain
set_max_delay 12.2 -ignore_clock_latency -from [get_ports {rst_smp_n rst_ref_n rst_pay_n rst_apb_n}]
# Leave out removal on the raw resets because their release is synchronized
set_false_path -hold -from [get_ports {rst_smp_n rst_ref_n rst_pay_n rst_apb_n}]

# Scan ports
# Bound scan_in and scan_out like asynchronous ports, because the tester
# drives and reads them only in shift, where their own budgets hold
set_max_delay 12.2 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 12.2 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# Leave out hold on the scan ports for the same reason
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Crossings
# Each pair of clocks below is bounded by the tighter need of the schemes
# that cross it, and its hold checks are cut because every receiving end
# is a synchronizer or data held stable behind one.

# Bound the APB bridges to and from clk_smp by one clk_smp period, so
# that held address, data and status settle before the synchronized
# request or acknowledge is seen, and stop flags reach the crossing resets
set_max_delay 12.2 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_smp]
set_max_delay 12.2 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_apb]
# Leave out hold on the clk_apb and clk_smp bridge for the same reason
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_apb]

# Bound the APB bridge to and from clk_ref by one clk_ref period
set_max_delay 24.4 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_ref]
set_max_delay 24.4 -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_apb]
# Leave out hold on the clk_apb and clk_ref bridge
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_ref]
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_apb]

# Bound the APB bridge to and from clk_pay by one clk_pay period
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_pay]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_pay] -to [get_clocks clk_apb]
# Leave out hold on the clk_apb and clk_pay bridge
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_pay]
set_false_path -hold -from [get_clocks clk_pay] -to [get_clocks clk_apb]

# Bound the Gray time count by one clk_smp period, so that its bits skew
# by far less than the clk_ref period between two of its steps
set_max_delay 12.2 -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_smp]
# Leave out hold on the time count, which reaches only synchronizers
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_smp]

# Bound the record FIFO's Gray pointers by one clk_smp period, so that
# their bits skew by less than a period of either side; record words wait
# in the rec SRAM until the pointer that commits them has crossed
set_max_delay 12.2 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_pay]
set_max_delay 12.2 -ignore_clock_latency -from [get_clocks clk_pay] -to [get_clocks clk_smp]
# Leave out hold on the record FIFO pointers, which reach only synchronizers
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_pay]
set_false_path -hold -from [get_clocks clk_pay] -to [get_clocks clk_smp]
