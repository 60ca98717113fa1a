# Repair on extracted parasitics

# Hold the routed design to 0.41 ns of slew in this step
# Sign-off's extraction read one routed net's slew 20% over this step's
# (0.5154 against 0.4308 ns at a clock gate's GATE pin), past the 10% in
# hand, which the router trims to 8% where many pins would qualify.
set_max_transition 0.41 [current_design]

# Repair slew and load limits, then setup and hold, on the slow corner's
# extraction with the margins of the flow's settings
if {![info exists ::env(ROUTED_REPAIR_HOOK)] || ![file exists $::env(ROUTED_REPAIR_HOOK)]} {
  error "routed_repair: ROUTED_REPAIR_HOOK names no file"
}
source $::env(ROUTED_REPAIR_HOOK)
