# Setup and hold at the SRAM port gates' enables
#
# One mode at one corner per session, on the routed database with the
# corner's extraction rules: the worst slack into the GATE pin of every
# SRAM port's clock gate. In shift mode test_mode holds every enable low,
# so no path is timed there.

foreach lib $::env(GATE_LIBS) {
  read_liberty $lib
}
read_db $::env(GATE_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(GATE_RULES)

set pins [get_pins {*.u_gate_0.u_cell/GATE *.u_gate_1.u_cell/GATE}]
if {[llength $pins] == 0} {
  error "sram_gate_timing: no SRAM port gate found"
}
foreach kind {max min} {
  set worst ""
  set where ""
  foreach pin $pins {
    foreach path [find_timing_paths -to $pin -path_delay $kind] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set where [get_full_name $pin]
      }
    }
  }
  set check [expr {$kind eq "max" ? "setup" : "hold"}]
  if {$worst eq ""} {
    puts "sram_gate_timing: $::env(GATE_MODE) $::env(GATE_CORNER) $check: no timed path into [llength $pins] enables"
  } else {
    puts [format "sram_gate_timing: %s %s %s %.3f ns at %s (%d enables)" \
      $::env(GATE_MODE) $::env(GATE_CORNER) $check $worst $where [llength $pins]]
  }
}
