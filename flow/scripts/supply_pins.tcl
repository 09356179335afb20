# block pins of the supplies where the plan's bumps land on the M9 straps, so that the abstract, the GDS
# labels and the netlist with supplies carry VDD and VSS; pins lie on the straps' own shapes and add no
# metal. They stay under the pads because sign-off feeds a net over its block pins when it has them, and
# pins along whole straps would hide the drop between the bumps
source [file join [file dirname [info script]] bump_pads.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_layer [[$block getTech] findLayer M9]

foreach {name use} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $use} {
    error "supply_pins: no special $use net $name"
  }

  # strap pieces under the pads
  set straps {}
  foreach pad [bump_pads $name] {
    lassign $pad x_centre y_centre
    set low [expr {round(($y_centre - $::pad_width / 2) * $dbu)}]
    set high [expr {round(($y_centre + $::pad_width / 2) * $dbu)}]
    foreach strap [m9_straps $name] {
      lassign $strap x bottom top left right
      if {abs($x / double($dbu) - $x_centre) > $::pad_width / 2} continue
      if {$top <= $low || $bottom >= $high} continue
      lappend straps [list $left [expr {max($bottom, $low)}] $right [expr {min($top, $high)}]]
    }
  }
  set straps [lsort -unique $straps]
  if {![llength $straps]} { error "supply_pins: $name has no strap under a pad" }

  # a terminal that already has exactly these pins is left alone
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    if {[$bterm getNet] ne $net} { error "supply_pins: terminal $name is not on net $name" }
    set pins {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set wanted {}
    foreach strap $straps { lappend wanted [list M9 {*}$strap] }
    if {[lsort $pins] eq [lsort $wanted] && [$bterm getSigType] eq $use && [$bterm getIoType] eq "INOUT"
        && [$bterm isSpecial]} {
      puts "supply_pins: $name unchanged, [llength $straps] pins on M9 under its pads"
      continue
    }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  } else {
    set bterm [odb::dbBTerm_create $net $name]
  }

  $bterm setSigType $use
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach strap $straps {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $pin_layer {*}$strap
    $bpin setPlacementStatus FIRM
  }
  puts "supply_pins: $name has [llength $straps] pins on M9 under its pads"
}
