# Placement checks

# The placement must be legal and every endpoint constrained by the
# flow's SDC.

check_placement -verbose

source [file join [file dirname [file normalize [info script]]] setup_gaps.tcl]
set gaps [setup_gaps $::env(REPORTS_DIR)/3_place_check_setup.txt]
if {[llength $gaps]} {
  foreach gap [lrange $gaps 0 19] {
    puts "place_checks: $gap"
  }
  error "place_checks: [llength $gaps] constraint gaps"
}
puts "place_checks: placement legal, every endpoint constrained"

# List clock pins without a clock, such as tied-off SRAM ports
check_setup -verbose -no_clock
