# SRAM hold bound for timing models

# A timing model leaves out clock uncertainty, and with it the uncertainty
# that the constraints set at the SRAM clock pins: their clock's setup
# uncertainty and the hold bound. Move the hold bound onto the SRAMs' own
# hold checks (-0.056 ns on every pin), which gives the same hold
# requirement, and take both values off the pins, as the model has no
# uncertainty at any other register. Needs the constraints read first.
set sram_hold_check -0.056
unset_clock_uncertainty -setup -hold $::sram_clock_pins
set_timing_derate -early [expr {1.0 + $::hold_margin / $sram_hold_check}] -cell_check \
  [get_lib_cells */sky130_sram_*]
