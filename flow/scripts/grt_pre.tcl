# route-1 was left with 80 gcells one track short between the tag macros after 60 extra rounds, with
# the grid and macros taking 26 to 33% of each layer, so the upper layers keep more of their tracks
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# the tree is built and its hold repaired with clock wires estimated on M5 (cts_pre.tcl); route-2's clock
# nets went to M2 and M3 as well, whose resistance is twice M5's, and 5,609 hold misses showed up at global
# route that the tree's repair had not seen. Clock nets keep to M4 to M7, whose resistance is M5's or less
set_routing_layers -signal M2-M7 -clock M4-M7

# supply pins on the M9 straps, once per session
if {![info exists ::supply_pins_added]} {
  source [file join [file dirname [info script]] supply_pins.tcl]
  set ::supply_pins_added 1
}
