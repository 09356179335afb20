# The placement estimate of a case that a mend test wrote (CASE_ODB in the results folder), in a session
# of its own, since an estimate in the session that made a net leaves that net without wire: the mean
# delay from CASE_FROM to the pins of CASE_TO, in ps
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CASE_ODB) 3_place.sdc
source $::env(KOCHAB_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[get_pins -quiet $::env(CASE_FROM)] eq ""} { puts "no pin $::env(CASE_FROM)"; exit 1 }
set sum 0.0
foreach pin $::env(CASE_TO) {
  if {[get_pins -quiet $pin] eq ""} { puts "no pin $pin"; exit 1 }
  set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise] - [get_property [get_pins $::env(CASE_FROM)] arrival_max_rise]}]
}
puts [format "estimate %.3f" [expr {$sum / [llength $::env(CASE_TO)]}]]
