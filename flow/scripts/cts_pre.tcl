# clock wires are estimated on M5, whose resistance is a third of the platform's clock figure
set_wire_rc -clock -layer M5

# the tree builder would put the macros on a tree of their own, clocked well ahead of the registers,
# so their clock pins are taken off and hung on the register tree once it is built
set ::macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set ::macro_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}

# scan_enable's chain of design-rule buffers rebuilt as a tree, ahead of the tree's own repairs
source [file join [file dirname [info script]] scan_enable_tree.tcl]
set ::scan_enable_fanout {24 4}
scan_enable_tree
estimate_parasitics -placement
repair_design
detailed_placement
