# a placed database broken in four ways that the floorplan check must each catch
set block [ord::get_db_block]

# a data macro turned so that its pins face away from its partner
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

# two request data pins swapped
set first [lindex [[$block findBTerm {req_data[5]}] getBPins] 0]
set second [lindex [[$block findBTerm {req_data[6]}] getBPins] 0]
set box_first [lindex [$first getBoxes] 0]
set box_second [lindex [$second getBoxes] 0]
set layer_first [$box_first getTechLayer]
set layer_second [$box_second getTechLayer]
set a [list [$box_first xMin] [$box_first yMin] [$box_first xMax] [$box_first yMax]]
set b [list [$box_second xMin] [$box_second yMin] [$box_second xMax] [$box_second yMax]]
odb::dbBox_destroy $box_first
odb::dbBox_destroy $box_second
odb::dbBox_create $first $layer_second {*}$b
odb::dbBox_create $second $layer_first {*}$a

# a cell dropped next to a macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { set tag [$inst getBBox]; break }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$tag xMax] + 200}] [$tag yMin]
    break
  }
}

# a scan flop taken off its chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { [$inst findITerm SI] disconnect; break }
}
