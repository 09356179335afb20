# probe: one call of the detailed router on a database, written out afterwards. Run on a database that
# has wires, the router keeps them and starts with passes that reroute only nets near markers.
#   PROBE_IN, PROBE_OUT   database read; PROBE_OUT.odb and PROBE_OUT.drc.rpt written
#   PROBE_END_ITER        last pass (empty: the router's own end)
#   PROBE_THREADS         threads
read_db $::env(PROBE_IN)
set_thread_count $::env(PROBE_THREADS)
set args [list -output_drc $::env(PROBE_OUT).drc.rpt -verbose 1]
if {$::env(PROBE_END_ITER) ne ""} { lappend args -droute_end_iter $::env(PROBE_END_ITER) }
detailed_route {*}$args
puts "probe_route: [detailed_route_num_drvs] violations"
write_db $::env(PROBE_OUT).odb
