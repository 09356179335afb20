set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]

set row_lift 25.0
set channel 12.0
set back_gap 2.0
set stack_gap 1.08

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# the indices in the instance names that tell the copies apart, as {{field values} ...}
proc name_indices {insts} {
  set fields {}
  foreach inst $insts { lappend fields [regexp -all -inline {[0-9]+} [$inst getName]] }
  set varying {}
  for {set f 0} {$f < [llength [lindex $fields 0]]} {incr f} {
    set values [lsort -unique -integer [lmap numbers $fields { lindex $numbers $f }]]
    if {[llength $values] > 1} { lappend varying [list $f $values] }
  }
  return [list $fields $varying]
}

proc width_of {inst} { expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc height_of {inst} { expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# data macros by group and lane
set data [instances_of fakeram_256x128]
if {[llength $data] != 8} { error "macros: [llength $data] fakeram_256x128, 8 expected" }
lassign [name_indices $data] fields varying
set lane_field -1
set group_field -1
foreach entry $varying {
  lassign $entry field values
  if {[llength $values] == 4} { set lane_field $field } elseif {[llength $values] == 2} { set group_field $field }
}
if {$lane_field < 0 || $group_field < 0} { error "macros: lane and group not found in the names of [lmap i $data {$i getName}]" }
foreach inst $data numbers $fields {
  set lane [lsearch [lindex [lsearch -inline -index 0 $varying $lane_field] 1] [lindex $numbers $lane_field]]
  set group [lsearch [lindex [lsearch -inline -index 0 $varying $group_field] 1] [lindex $numbers $group_field]]
  set macro(D$group$lane) $inst
}

# tag and check macros by group
foreach {key master} {T fakeram7_64x256 C fakeram_256x64} {
  set insts [instances_of $master]
  if {[llength $insts] != 2} { error "macros: [llength $insts] $master, 2 expected" }
  lassign [name_indices $insts] fields varying
  if {[llength $varying] != 1} { error "macros: group not found in the names of [lmap i $insts {$i getName}]" }
  set values [lindex $varying 0 1]
  foreach inst $insts numbers $fields {
    set macro($key[lsearch $values [lindex $numbers [lindex $varying 0 0]]]) $inst
  }
}

# one row of five columns; the pins of each macro are on its west edge, so group 0 is mirrored to face group 1
set data_width [width_of $macro(D00)]
set pair_width [expr {2 * $data_width + $channel}]
set tag_width [width_of $macro(T0)]
set check_width [width_of $macro(C0)]
set middle_width [expr {2 * $tag_width + $channel}]
set row_width [expr {4 * $pair_width + $middle_width + 4 * $back_gap}]
set margin [expr {($core_ux - $core_lx - $row_width) / 2}]
if {$margin < 5.0} { error "macros: row of [format %.1f $row_width] um does not fit the core" }
set row_y [expr {$core_ly + $row_lift}]

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set x [expr {$core_lx + $margin}]
foreach column {lane0 lane1 middle lane2 lane3} {
  if {$column eq "middle"} {
    place $macro(C0) [expr {$x + $tag_width - $check_width}] $row_y MY
    place $macro(C1) [expr {$x + $tag_width + $channel}] $row_y R0
    set tag_y [expr {$row_y + [height_of $macro(C0)] + $stack_gap}]
    place $macro(T0) $x $tag_y MY
    place $macro(T1) [expr {$x + $tag_width + $channel}] $tag_y R0
    set x [expr {$x + $middle_width + $back_gap}]
  } else {
    set lane [string index $column end]
    place $macro(D0$lane) $x $row_y MY
    place $macro(D1$lane) [expr {$x + $data_width + $channel}] $row_y R0
    set x [expr {$x + $pair_width + $back_gap}]
  }
}

# keep-outs: a halo round every macro, which also closes the gaps between backs
set halo 2.0
foreach key [lsort [array names macro]] {
  set box [$macro($key) getBBox]
  set lx [expr {[$box xMin] - round($halo * $dbu)}]
  set ly [expr {[$box yMin] - round($halo * $dbu)}]
  set ux [expr {[$box xMax] + round($halo * $dbu)}]
  set uy [expr {[$box yMax] + round($halo * $dbu)}]
  odb::dbBlockage_create $block $lx $ly $ux $uy
  utl::info FLW 901 "macros: $key [$macro($key) getName] at [format {%.3f %.3f} [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] [$macro($key) getOrient]"
}
