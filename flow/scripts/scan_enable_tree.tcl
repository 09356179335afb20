# Design-rule repair at placement buffers the 22,764 scan-enable pins as a chain of 46 buffers, each
# driving about 50 pins and the next, and routed, the chain missed the shift mode's budget by 58.5 ps at
# SS (run route-13). The buffers below the port's input buffer are removed, and the pins are split by
# bisection of their places into groups of at most the level's fanout (scan_enable_fanout: pins, then
# each level above), each driven by a buffer at its centre. The caller repairs and legalises the new cells.

proc scan_enable_tree_groups {items limit} {
  if {[llength $items] <= $limit} { return [list $items] }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [scan_enable_tree_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [scan_enable_tree_groups [lrange $sorted $half end] $limit]
}

proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # root: the first net after the port with more than one load
  set net [[$block findBTerm scan_enable] getNet]
  while 1 {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
  }
  set root $net

  # the buffers below the root and the pins they reach
  set buffers {}
  set pins {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend pins $iterm
      }
    }
  }

  set items {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $iterm disconnect
    lappend items [list $x $y $iterm]
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
  }

  # levels of buffers from the pins up, a larger cell at each level
  set masters {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  set level 0
  set created 0
  while 1 {
    set fanout [lindex $::scan_enable_fanout [expr {min($level, [llength $::scan_enable_fanout] - 1)}]]
    if {[llength $items] <= $fanout} break
    set master [$db findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
    set next {}
    set index 0
    foreach group [scan_enable_tree_groups $items $fanout] {
      set name scan_enable_tree_${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      set driven [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm Y] connect $driven
      set x 0
      set y 0
      foreach item $group {
        [lindex $item 2] connect $driven
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
      }
      set x [expr {round($x / double([llength $group]) - [$master getWidth] / 2)}]
      set y [expr {round($y / double([llength $group]) - [$master getHeight] / 2)}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}] [$buffer findITerm A]]
      incr index
      incr created
    }
    set items $next
    incr level
  }
  foreach item $items { [lindex $item 2] connect $root }
  global_connect
  utl::info FLW 935 "scan_enable_tree: [llength $pins] pins below [$root getName], [llength $buffers] buffers replaced by $created in $level levels"
  return $created
}
