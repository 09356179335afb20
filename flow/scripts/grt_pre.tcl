# route-1 was left with 80 gcells one track short between the tag macros after 60 extra rounds, with
# the grid and macros taking 26 to 33% of each layer, so the upper layers keep more of their tracks
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# the tree is built and its hold repaired with clock wires estimated on M5 (cts_pre.tcl); route-2's clock
# nets went to M2 and M3 as well, whose resistance is twice M5's, and 5,609 hold misses showed up at global
# route that the tree's repair had not seen. Clock nets keep to M4 to M7, whose resistance is M5's or less
set_routing_layers -signal M2-M7 -clock M4-M7

# The tree's non-default rules (double spacing, on 478 of its 3,804 nets) go before global
# routing. With them, global routing of route-8's tree detoured 19 clock nets to more than four times
# their pins' half-perimeter plus 50 um of guides, among them the root net delaynet_41_clk (59.6 um
# apart, 746.7 um of guides), which held lanes 0 and 1 about 400 ps late in route-10; with the rules
# removed, on the same database with pin access, none, and that net's guides 71.8 um (probe of run eco-2)
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 917 "grt_pre: $ndr_nets nets routed without the tree's non-default rule"

# supply pins on the M9 straps, once per session
if {![info exists ::supply_pins_added]} {
  source [file join [file dirname [info script]] supply_pins.tcl]
  set ::supply_pins_added 1
}
