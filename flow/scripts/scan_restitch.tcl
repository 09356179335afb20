# once the tree is built, each chain is reordered so that the flops of one clock leaf follow each other:
# a link between leaves needs hold buffers for their skew (12,400 of the 17,800 hold buffers of the first
# tree with chains stitched by place alone), a link inside a leaf needs none
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set buffers {}
  while {1} {
    # the next scan input, behind any buffers that repair put on the net
    set next ""
    set queue [list $net]
    set seen {}
    set reached {}
    while {$next eq "" && [llength $queue]} {
      set queue [lassign $queue current]
      lappend reached $current
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
          break
        }
        if {[string match BUF* $master] && ![dict exists $seen $inst]} {
          dict set seen $inst 1
          lappend buffers $inst
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} break
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  list $flops $buffers $reached
}

proc leaf_of {flop} { [[$flop findITerm CLK] getNet] getName }

# the links' length in um, flop to flop
proc link_length {flops} {
  set total 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    incr total [manhattan [inst_xy [lindex $flops $i]] [inst_xy [lindex $flops [expr {$i - 1}]]]]
  }
  expr {$total / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc leaf_changes {flops} {
  set changes 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[leaf_of [lindex $flops $i]] ne [leaf_of [lindex $flops [expr {$i - 1}]]]} { incr changes }
  }
  return $changes
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# where a net is driven from: its driving instance or its port
proc net_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [inst_xy [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "scan_restitch: [$net getName] has no driver"
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# 2-opt on an open path of points whose first point is fixed, and whose last point is fixed too when
# fixed_end is 1; returns the new order of the points' indices
proc two_opt {points fixed_end} {
  set n [llength $points]
  set index [lsearch -all $points *]
  set last [expr {$fixed_end ? $n - 1 : $n}]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 0} {$i < $last - 2} {incr i} {
      for {set j [expr {$i + 2}]} {$j < $last} {incr j} {
        set a [lindex $points $i]
        set b [lindex $points [expr {$i + 1}]]
        set c [lindex $points $j]
        set old [manhattan $a $b]
        set new [manhattan $a $c]
        if {$j + 1 < $n} {
          set d [lindex $points [expr {$j + 1}]]
          set old [expr {$old + [manhattan $c $d]}]
          set new [expr {$new + [manhattan $b $d]}]
        }
        if {$new < $old} {
          set k [expr {$i + 1}]
          set points [concat [lrange $points 0 $i] [lreverse [lrange $points $k $j]] [lrange $points [expr {$j + 1}] end]]
          set index [concat [lrange $index 0 $i] [lreverse [lrange $index $k $j]] [lrange $index [expr {$j + 1}] end]]
          set improved 1
        }
      }
    }
  }
  return $index
}

# an open path from start through every leaf (a list of flops each), flops of one leaf together
proc tour {start leaves} {
  set centres {}
  foreach leaf $leaves {
    set sx 0.0
    set sy 0.0
    foreach flop $leaf { lassign [inst_xy $flop] x y; set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}] }
    lappend centres [list [expr {$sx / [llength $leaf]}] [expr {$sy / [llength $leaf]}]]
  }
  # greedy order of leaves by centre
  set left [lsearch -all [lrepeat [llength $leaves] x] x]
  set path {}
  set current $start
  while {[llength $left]} {
    set best -1
    set best_distance 0
    foreach i $left {
      set d [manhattan $current [lindex $centres $i]]
      if {$best < 0 || $d < $best_distance} { set best $i; set best_distance $d }
    }
    lappend path $best
    set left [lsearch -all -inline -not -exact $left $best]
    set current [lindex $centres $best]
  }
  # 2-opt on the leaves' order, the start fixed
  set path [lmap k [lrange [two_opt [concat [list $start] [lmap i $path { lindex $centres $i }]] 0] 1 end] {
    lindex $path [expr {$k - 1}]
  }]
  # flops of each leaf in nearest-neighbour order from where the path enters it, then 2-opt between that
  # entry and the next leaf's centre
  set order {}
  set current $start
  set step 0
  foreach i $path {
    incr step
    set left [lindex $leaves $i]
    set places [lmap flop $left { inst_xy $flop }]
    set leaf_order {}
    set leaf_places {}
    set here $current
    while {[llength $left]} {
      set best -1
      set best_distance 0
      set k 0
      foreach place $places {
        set d [manhattan $here $place]
        if {$best < 0 || $d < $best_distance} { set best $k; set best_distance $d }
        incr k
      }
      lappend leaf_order [lindex $left $best]
      lappend leaf_places [set here [lindex $places $best]]
      set left [lreplace $left $best $best]
      set places [lreplace $places $best $best]
    }
    if {$step < [llength $path]} {
      set points [concat [list $current] $leaf_places [list [lindex $centres [lindex $path $step]]]]
      set fixed_end 1
    } else {
      set points [concat [list $current] $leaf_places]
      set fixed_end 0
    }
    set new_order [two_opt $points $fixed_end]
    set inner [lmap k $new_order { if {$k == 0 || $k > [llength $leaf_order]} continue; expr {$k - 1} }]
    foreach k $inner { lappend order [lindex $leaf_order $k] }
    set current [lindex $leaf_places [lindex $inner end]]
  }
  return $order
}

proc restitch_by_leaf {} {
  set block [ord::get_db_block]
  set before 0
  set after 0
  set removed 0
  set wire_before 0.0
  set wire_after 0.0

  # every chain as stitched, and the chain that holds most of each leaf's flops
  set chains {}
  set counts {}
  for {set chain 0} {$chain < 16} {incr chain} {
    lassign [chain_flops $chain] flops buffers end_nets
    if {![llength $flops]} continue
    set gate [$block findInst "scan_out_gate_$chain"]
    if {$gate eq "NULL" || [[$gate findITerm A] getNet] ni $end_nets} {
      error "scan_restitch: chain $chain does not end at scan_out_gate_$chain"
    }
    incr before [leaf_changes $flops]
    set wire_before [expr {$wire_before + [link_length $flops]}]
    dict set chains $chain [list $flops $buffers $gate [[[lindex $flops 0] findITerm SI] getNet]]
    set index 0
    foreach flop $flops {
      set leaf [leaf_of $flop]
      dict set counts $leaf $chain [expr {[dict exists $counts $leaf $chain] ? [dict get $counts $leaf $chain] + 1 : 1}]
      dict lappend members $leaf [list $chain $index $flop]
      incr index
    }
  }
  set home {}
  dict for {leaf per_chain} $counts {
    set best ""
    dict for {chain count} $per_chain {
      if {$best eq "" || $count > [dict get $per_chain $best]} { set best $chain }
    }
    dict set home $leaf $best
  }

  # each chain takes its leaves whole, in a short path: leaves in greedy nearest-centre order from the
  # chain's source, improved by 2-opt, and each leaf's flops in nearest-neighbour order from where the
  # chain enters it. Route-6 kept the stitch order inside a leaf and ordered leaves by their mean place on
  # the old chain, which tripled the scan nets' wire (124,000 to 374,000 um of half-perimeter) and left
  # global routing with eight times place-11's overflow
  set groups {}
  dict for {leaf entries} $members {
    dict lappend groups [dict get $home $leaf] [lmap entry $entries { lindex $entry 2 }]
  }

  set lengths {}
  dict for {chain record} $chains {
    lassign $record flops buffers gate source
    set order [tour [net_driver_xy $source] [dict get $groups $chain]]
    incr after [leaf_changes $order]
    set wire_after [expr {$wire_after + [link_length $order]}]
    lappend lengths "$chain:[llength $order]"
    foreach flop $flops { [$flop findITerm SI] disconnect }
    dict set chains $chain [list $order $buffers $gate $source]
  }

  # rewire: each chain's source feeds its first flop, each QN the next SI, the last QN the output gate
  dict for {chain record} $chains {
    lassign $record order buffers gate source
    set previous $source
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set qn [$flop findITerm QN]
      if {[$qn getNet] eq "NULL"} { $qn connect [odb::dbNet_create $block "scan_chain_[$flop getName]"] }
      set previous [$qn getNet]
    }
    [$gate findITerm A] disconnect
    [$gate findITerm A] connect $previous
  }

  # buffers that served the old links and now drive nothing
  dict for {chain record} $chains {
    foreach buffer [lindex $record 1] {
      set output [[$buffer findITerm Y] getNet]
      set loads 0
      if {$output ne "NULL"} {
        foreach iterm [$output getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        incr loads [llength [$output getBTerms]]
      }
      if {$loads == 0} {
        odb::dbInst_destroy $buffer
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        incr removed
      }
    }
  }
  utl::info FLW 913 "scan_restitch: links between clock leaves $before before, $after after; links' length [format %.0f $wire_before] um before, [format %.0f $wire_after] um after; chain lengths $lengths; $removed idle buffers removed"
}
