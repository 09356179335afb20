# probe: the router run pass by pass on a database with wires, with the passes given, so that a restart can
# be tried on a cut of a routed block (probe_cut_routed.tcl).
#   PROBE_IN, PROBE_OUT   database read; PROBE_OUT.odb and PROBE_OUT.drc.rpt written
#   PROBE_STEPS           the passes, each as drt_steps.tcl's schedule writes them (nine numbers)
#   PROBE_STRIP           1: the nets of drt_boundary_pin_nets lose their wires first, as in drt_steps
#   PROBE_THREADS         threads
source [file join [file dirname [info script]] drt_steps.tcl]
read_db $::env(PROBE_IN)
set block [ord::get_db_block]
if {$::env(PROBE_STRIP)} {
  set nets [drt_boundary_pin_nets $block]
  foreach net $nets { odb::dbWire_destroy [$net getWire] }
  puts "probe_steps: [llength $nets] nets lose their wires: [lmap net $nets {$net getName}]"
}
set_thread_count $::env(PROBE_THREADS)
detailed_route -single_step_dr -output_drc $::env(PROBE_OUT).drc.rpt -verbose 1
foreach step $::env(PROBE_STEPS) {
  set started [clock seconds]
  drt::step_dr {*}$step
  puts "probe_steps: pass ($step) left [detailed_route_num_drvs] markers after\
    [expr {[clock seconds] - $started}] s"
}
drt::step_end
write_db $::env(PROBE_OUT).odb
