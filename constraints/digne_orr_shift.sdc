# DIGNE-ORR scan shift

# Clocks
# The tester drives one 25 MHz clock into all four clock ports, so the
# four clocks share one waveform and are timed against each other.
create_clock -name clk_smp -period 40.0 -waveform {0 20} [get_ports clk_smp]
create_clock -name clk_ref -period 40.0 -waveform {0 20} [get_ports clk_ref]
create_clock -name clk_pay -period 40.0 -waveform {0 20} [get_ports clk_pay]
create_clock -name clk_apb -period 40.0 -waveform {0 20} [get_ports clk_apb]

# Setup uncertainty by clock, whose largest the SRAM clock pins take
set setup_uncertainty {clk_smp 1.0 clk_ref 1.0 clk_pay 1.0 clk_apb 1.0}
dict for {clock value} $setup_uncertainty {
  set_clock_uncertainty -setup $value [get_clocks $clock]
}
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Hold scan_en high because every chain shifts in this mode
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode high so that internal resets stay off and the SRAMs deselected
set_case_analysis 1 [get_ports test_mode]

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

# Scan chains by domain
set chains {
  clk_smp {0 1 2 3 4 5 6 7 8 9 10 11}
  clk_apb {12 13}
  clk_pay {14}
  clk_ref {15}
}
foreach {clock bits} $chains {
  set outside [at_mean_arrival $clock]
  set scan_inputs [get_ports [lmap bit $bits { format {scan_in[%d]} $bit }]]
  set scan_outputs [get_ports [lmap bit $bits { format {scan_out[%d]} $bit }]]
  set_input_delay {*}$outside -max 16.0 $scan_inputs
  set_input_delay {*}$outside -min 0.0 $scan_inputs
  set_output_delay {*}$outside -max 16.0 $scan_outputs
  set_output_delay {*}$outside -min 0.0 $scan_outputs
}

# Functional ports
# Bound the functional ports like asynchronous ones, because the tester
# neither drives nor reads them while the chains shift
set functional_inputs [get_ports {smp_data[*] smp_valid rec_ready apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set functional_outputs [get_ports {rec_data[*] rec_valid apb_prdata[*] apb_pready apb_pslverr}]
set_max_delay 40.0 -ignore_clock_latency -from $functional_inputs
set_max_delay 40.0 -ignore_clock_latency -to $functional_outputs
# Leave out hold on the functional ports for the same reason
set_false_path -hold -from $functional_inputs
set_false_path -hold -to $functional_outputs

# Resets
# Bound each raw reset by the shortest functional period because it
# asserts asynchronously and reaches only reset synchronizers
set_max_delay 12.2 -ignore_clock_latency -from [get_ports {rst_smp_n rst_ref_n rst_pay_n rst_apb_n}]
# Leave out removal on the raw resets because their release is synchronized
set_false_path -hold -from [get_ports {rst_smp_n rst_ref_n rst_pay_n rst_apb_n}]
