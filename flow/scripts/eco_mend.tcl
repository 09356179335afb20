# The mend round of the eco stage (ECO_MEND=1): edits on a routed and repaired database, timed on its
# extracted wires, that the first round's repairs cannot make. The first round's design-rule repair sizes
# the buffers that it adds on wire-load models, the tree stage's leaves can span more than their buffer
# drives with a sharp edge, and the hold repair before routing pads paths on placement estimates. Each
# procedure edits the database alone, and the stage reroutes every net whose pins it changed.
#
# The timer holds the extracted wires of every net that these edits leave as it was. A net or pin that a
# repeater, split, trim or merge makes gets a wire estimate (mend_wire_net, mend_wire_pin); the merge keeps
# the routed output net of each delay cell.

# the next stronger cell of the same function and threshold voltage, or "" at the top: buffers climb a
# ladder of the kit's sizes; other cells take the next drive strength that the kit has, leaving out the
# fractional sizes (xp, x1p), which the flow does not use
proc mend_stronger {master} {
  if {[regexp {^BUFx([0-9]+f?)_(ASAP7_75t_.+)$} $master -> size suffix]} {
    set ladder {2 3 4f 6f 8 12f 16f 24}
    set index [lsearch $ladder $size]
    if {$index < 0} {
      # sizes off the ladder go to the first rung above them
      regexp {^[0-9]+} $size number
      foreach rung $ladder {
        regexp {^[0-9]+} $rung value
        if {$value > $number} { return BUFx${rung}_$suffix }
      }
      return ""
    }
    if {$index + 1 >= [llength $ladder]} { return "" }
    return BUFx[lindex $ladder [expr {$index + 1}]]_$suffix
  }
  if {![regexp {^(.+?)x([0-9]+)(f?)_(ASAP7_75t_.+)$} $master -> base size f suffix]} { return "" }
  for {set next [expr {$size + 1}]} {$next <= 24} {incr next} {
    foreach variant [list "" f] {
      set name ${base}x${next}${variant}_$suffix
      if {[[ord::get_db] findMaster $name] ne "NULL"} { return $name }
    }
  }
  return ""
}

proc mend_swap {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 936 "eco mend: no master $master_name for [$inst getName]" }
  $inst swapMaster $master
}

# a timer figure, or `default` where the timer gives none (an unconstrained pin reads NaN or INF)
proc mend_value {pin property default} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || [regexp -nocase {nan|inf} $value]} { return $default }
  return $value
}

proc mend_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc mend_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [mend_pin $iterm] slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}

# Drivers of signal nets whose loads see more than the limit get the next stronger cell of their kind,
# for up to `rounds` rounds, the net keeping its extracted wire; drivers with no stronger cell are listed
proc mend_signal_slew {limit rounds} {
  set swapped 0
  set topped {}
  for {set round 0} {$round < $rounds} {incr round} {
    set drivers {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      if {[mend_sink_slew $net] <= $limit} continue
      dict set drivers [$driver getInst] [$net getName]
    }
    set changed 0
    dict for {inst net} $drivers {
      set master [[$inst getMaster] getName]
      set stronger [mend_stronger $master]
      if {$stronger eq ""} {
        dict set topped $net "[$inst getName] ($master)"
        continue
      }
      mend_swap $inst $stronger
      utl::info FLW 938 "eco mend: [$inst getName] $master to $stronger for the slew of $net"
      incr changed
    }
    incr swapped $changed
    if {!$changed} break
  }
  dict for {net driver} $topped {
    set slew [mend_sink_slew [[ord::get_db_block] findNet $net]]
    if {$slew > $limit} {
      utl::warn FLW 937 [format "eco mend: %s, %.1f ps of slew, driven by %s, which has no stronger cell" $net $slew $driver]
    }
  }
  return $swapped
}

# Signal nets whose wire, not their driver, sets the slew at their sinks: the worst sink sees more than
# `limit` ps and over twice the driver's own edge. A stronger driver does not mend them, and rerouted
# they can read worse (run mend-4: net28053, 18 sinks over 72 um, 0.334 ns at FF behind the BUFx16f that
# the round gave it). Each is split: the sinks slower than the mean of the driver's edge and the worst
# get a driver of their own at their middle, a copy of a buffer beside it on its input net, or else a
# BUFx4f of the driver's threshold on the net itself. The new pins and net get their wire estimates. A
# split is taken back if setup then fails, or fails worse, at the sinks of the net or of the copied
# buffer's input net: in the first start of the run after mend-4, twelve splits took the round's worst
# setup from -59.1 to -69.7 ps
proc mend_split_slew {limit} {
  set block [ord::get_db_block]
  set splits {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getBTerms]]} continue
    set worst [mend_sink_slew $net]
    if {$worst <= $limit} continue
    set edge [get_property [mend_pin $driver] slew_max]
    if {$worst <= 2.0 * $edge} continue
    lappend splits [list $net $driver $worst $edge]
  }
  set index 0
  foreach entry $splits {
    if {[mend_split_net {*}$entry $index]} { incr index }
  }
  return $index
}

proc mend_split_net {net driver worst edge index} {
  set block [ord::get_db_block]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set slow {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[get_property [mend_pin $iterm] slew_max] <= ($edge + $worst) / 2.0} continue
    lassign [$iterm getAvgXY] found x y
    lappend slow $iterm
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $slow]}]
  set y [expr {$sum_y / [llength $slow]}]
  set input [$inst findITerm A]
  set source [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  if {[string match BUF* $master] && $source ne "NULL" && [$source getFirstOutput] ne "NULL"} {
    set split_master $master
  } else {
    set source $net
    regsub {^.*_(ASAP7_75t_.+)$} $master {BUFx4f_\1} split_master
  }
  set touched [mend_other_sinks $net ""]
  if {$source ne $net} { lappend touched {*}[mend_other_sinks $source $inst] }
  set setup_before [mend_setup_floor $touched]
  set split [odb::dbInst_create $block [[ord::get_db] findMaster $split_master] mend_split_$index]
  set split_net [odb::dbNet_create $block mend_split_net_$index]
  [$split findITerm A] connect $source
  [$split findITerm Y] connect $split_net
  foreach iterm $slow {
    $iterm disconnect
    $iterm connect $split_net
  }
  $split setLocation $x $y
  $split setPlacementStatus PLACED
  mend_wire_input [$source getFirstOutput] $split
  set wire [mend_wire_net $split_net]
  # a split that makes setup fail, or fail worse, at the sinks of either net is taken back
  set setup_after [mend_setup_floor $touched]
  if {$setup_after < min($setup_before, 0.0)} {
    foreach iterm $slow {
      $iterm disconnect
      $iterm connect $net
    }
    set_load 0 [get_nets [$split_net getName]]
    odb::dbInst_destroy $split
    odb::dbNet_destroy $split_net
    utl::info FLW 963 [format "eco mend: %s, %.1f ps at its sinks, not split: setup %.1f ps at the sinks against %.1f ps" \
      [$net getName] $worst $setup_after $setup_before]
    return 0
  }
  utl::info FLW 956 [format "eco mend: %s, %.1f ps at its sinks from a %.1f ps edge at %s (%s): %d sinks behind mend_split_%d (%s), %.1f um of wire" \
    [$net getName] $worst $edge [$inst getName] $master [llength $slow] $index $split_master $wire]
  return 1
}

proc mend_setup_floor {iterms} {
  set worst 1e30
  foreach iterm $iterms {
    set worst [expr {min($worst, [mend_value [mend_pin $iterm] slack_max 1e30])}]
  }
  return $worst
}

# Cells on the failing setup paths whose output edge is slower than `slew` ps are swapped for stronger
# ones, worst path first, for up to `rounds` rounds
proc mend_setup_cells {slew rounds} {
  set swapped 0
  for {set round 0} {$round < $rounds} {incr round} {
    if {[mend_worst max] >= 0} break
    set chosen {}
    foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
      foreach pin [[$end path] pins] {
        if {[get_property $pin direction] ne "output"} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        if {[dict exists $chosen $inst]} continue
        if {[get_property $pin slew_max] <= $slew} continue
        if {[mend_stronger [[$inst getMaster] getName]] eq ""} continue
        dict set chosen $inst 1
      }
    }
    if {![dict size $chosen]} break
    foreach inst [dict keys $chosen] {
      set master [[$inst getMaster] getName]
      set stronger [mend_stronger $master]
      mend_swap $inst $stronger
      utl::info FLW 939 "eco mend: [$inst getName] $master to $stronger on a failing setup path"
      incr swapped
    }
  }
  return $swapped
}

# Leaf nets whose register clock pins see an edge slower than `limit` ps. Where the leaf's buffer already
# sees a slow edge at its input, the net above it is mended instead. A net driven by a buffer below the
# tree's root cell gets the next stronger buffer. A net driven by the root cell, whose slow edges come from
# its wire, gets a repeater: a BUFx12f at the middle of its slow sinks, on the same net, drives them. The
# net keeps nearly all its wire and load, so its other sinks, the macros' leaf buffers among them, keep
# their arrival, and the slow sinks trade their slow edge for the repeater's delay. Slow sinks are the
# register clock pins over `limit` and the inputs of leaf buffers over `buffer_limit` that lead to no
# macro. Halving such a leaf instead (the tree stage's leaf split) sped up the lane 0 macros' clocks, whose
# inputs had no setup slack to give: in this timer on route-14's database, setup at their address pins
# fell to -91.8 ps. One pass, since the nets that it changes lose their extracted wires.
proc mend_clock_slew {limit buffer_limit} {
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {![dict exists $leaves $net] || [dict get $leaves $net] < $slew} { dict set leaves $net $slew }
  }
  set swapped 0
  set repeated 0
  set index 0
  set done {}
  dict for {net worst} $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      utl::warn FLW 940 [format "eco mend: %s, %.1f ps at its registers, has no buffer to mend" [$net getName] $worst]
      continue
    }
    set input [get_property [mend_pin [[$driver getInst] findITerm A]] slew_max]
    set target $net
    if {$input > $limit} {
      set target [[[$driver getInst] findITerm A] getNet]
      set parent [$target getFirstOutput]
      if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
        utl::warn FLW 940 [format "eco mend: %s, %.1f ps at its registers and %.1f ps at its buffer's input, has no buffer above to mend" \
          [$net getName] $worst $input]
        continue
      }
    }
    if {[dict exists $done $target]} continue
    dict set done $target 1
    set inst [[$target getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUFx24_* $master]} {
      set stronger [mend_stronger $master]
      mend_swap $inst $stronger
      utl::info FLW 941 [format "eco mend: %s, %.1f ps at registers of %s, driver %s %s to %s" [$target getName] $worst \
        [$net getName] [$inst getName] $master $stronger]
      incr swapped
    } elseif {[mend_repeat_clock_net $target $limit $buffer_limit $index]} {
      utl::info FLW 942 [format "eco mend: %s, %.1f ps at registers of %s, its slow sinks behind mend_clkbuf_%d" \
        [$target getName] $worst [$net getName] $index]
      incr repeated
      incr index
    } else {
      utl::warn FLW 949 [format "eco mend: %s, %.1f ps at registers of %s, has no slow sink to put behind a repeater" \
        [$target getName] $worst [$net getName]]
    }
  }
  return [list $swapped $repeated]
}

# whether a clock buffer's output reaches a macro's clock pin through buffers
proc mend_feeds_macro {inst} {
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} { return 1 }
      if {[string match BUF* [$master getName]]} { lappend nets [[[$iterm getInst] findITerm Y] getNet] }
    }
  }
  return 0
}

proc mend_repeat_clock_net {net limit buffer_limit index} {
  set block [ord::get_db_block]
  set slow {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set slew [get_property [mend_pin $iterm] slew_max]
    if {[string match BUF* $master]} {
      if {$slew <= $buffer_limit || [mend_feeds_macro $inst]} continue
    } elseif {$slew <= $limit} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend slow $iterm
    incr sum_x $x
    incr sum_y $y
  }
  if {![llength $slow]} { return 0 }
  set driver [$net getFirstOutput]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set repeater [odb::dbInst_create $block $master mend_clkbuf_$index]
  set repeated [odb::dbNet_create $block mend_clknet_$index]
  $repeated setSigType CLOCK
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $repeated
  foreach iterm $slow {
    $iterm disconnect
    $iterm connect $repeated
  }
  $repeater setLocation [expr {$sum_x / [llength $slow]}] [expr {$sum_y / [llength $slow]}]
  $repeater setPlacementStatus PLACED
  mend_wire_input $driver $repeater
  mend_wire_net $repeated
  return 1
}

# A pin that an edit puts on a net has no wire in the timer until the final extraction, so the sinks of
# a clock repeater would read their clock early by that wire's delay. The pin's Elmore delay, one segment
# of the clock or signal layers' RC over the Manhattan length from the net's driver, into the pin, is set
# on the timer's arc, per scene. The slow sinks' old wire delay is not it: on clknet_5_1__leaf_clk_regs,
# whose long wire carried every sink's load, that read 80.5 ps (a probe of run mend-3's round) against
# 18.4 ps at the routed repeater's input, and the hold repair left u_ingress.a_tag[5] with 89.3 ps of
# hold slack (21.5 ps in run mend-2) and -104.7 ps of setup at sign-off
proc mend_wire_input {driver inst} {
  mend_wire_pin $driver [$inst findITerm A] [$inst getLocation]
}

# the same for any input pin, at `at` (the pin's middle if empty)
proc mend_wire_pin {driver pin {at {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$pin getInst]
  set kind [expr {[[$pin getNet] getSigType] eq "CLOCK" ? "clk" : "signal"}]
  lassign [$driver getAvgXY] found x0 y0
  if {[llength $at]} {
    lassign $at x y
  } else {
    lassign [$pin getAvgXY] found x y
  }
  set length [expr {(abs($x0 - $x) + abs($y0 - $y)) / double($dbu) * 1e-6}]
  set input [expr {[get_property [lindex [get_lib_pins */[[$inst getMaster] getName]/[[$pin getMTerm] getName]] 0] capacitance] * 1e-15}]
  set edges [get_timing_edges -from [mend_pin $driver] -to [mend_pin $pin]]
  if {![llength $edges]} { utl::error FLW 954 "eco mend: no timing arc into [$inst getName]/[[$pin getMTerm] getName]" }
  foreach scene [sta::scenes] {
    set r [expr {[est::wire_${kind}_resistance $scene] * $length}]
    set c [expr {[est::wire_${kind}_capacitance $scene] * $length}]
    set elmore [expr {$r * ($c / 2.0 + $input)}]
    # the timer's arc delays are in seconds
    foreach edge $edges {
      foreach arc [$edge timing_arcs] {
        foreach delay {max min} { sta::set_arc_delay $edge $arc $scene $delay $elmore }
      }
    }
  }
}

# A net that an edit makes has no wire in the timer until the final extraction, so the clocks behind a
# repeater read early, and in run mend-4 the hold repair left the register behind mend_clkbuf_7 with
# 1.3 ps. Its wire is estimated as a rectilinear Steiner tree grown from the driver, each pin joined at
# the cheapest point of the tree so far by an L, on the clock or signal layers' RC: each sink gets that
# tree's Elmore delay on the timer's arc from the driver, per scene, and the net its wire capacitance as
# a load
proc mend_wire_net {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { utl::error FLW 955 "eco mend: [$net getName] has no driver to time its wire from" }
  set kind [expr {[$net getSigType] eq "CLOCK" ? "clk" : "signal"}]
  # each join costs its length and half its path length from the driver (a Prim-Dijkstra blend): the
  # shortest tree alone grows chains whose far sinks read 45% more delay than the placement estimate
  # (test-eco-mend's clock repeater, 9.0 ps against 6.2 ps)
  set alpha 0.5
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }

  # nodes: place, parent, pin capacitance and pin; an edge runs along its parent's row, then its own column
  lassign [$driver getAvgXY] found x y
  set xs [list $x]
  set ys [list $y]
  set parent [list -1]
  set path [list 0]
  set caps [list 0.0]
  set pins [list $driver]
  set left $sinks
  while {[llength $left]} {
    set best ""
    foreach iterm $left {
      lassign [$iterm getAvgXY] found qx qy
      set node 0
      set distance [expr {abs($qx - [lindex $xs 0]) + abs($qy - [lindex $ys 0])}]
      set cost $distance
      set at {}
      for {set i 1} {$i < [llength $xs]} {incr i} {
        set p [lindex $parent $i]
        set px [lindex $xs $p]
        set py [lindex $ys $p]
        set ix [lindex $xs $i]
        set iy [lindex $ys $i]
        set pp [lindex $path $p]
        set hx [expr {min(max($qx, min($px, $ix)), max($px, $ix))}]
        set d [expr {abs($qx - $hx) + abs($qy - $py)}]
        set c [expr {$d + $alpha * ($pp + abs($hx - $px))}]
        if {$c < $cost} { set cost $c; set distance $d; set node $i; set at [list $hx $py] }
        set vy [expr {min(max($qy, min($py, $iy)), max($py, $iy))}]
        set d [expr {abs($qx - $ix) + abs($qy - $vy)}]
        set c [expr {$d + $alpha * ($pp + abs($ix - $px) + abs($vy - $py))}]
        if {$c < $cost} { set cost $c; set distance $d; set node $i; set at [list $ix $vy] }
      }
      if {$best eq "" || $cost < [lindex $best 6]} { set best [list $iterm $distance $node $at $qx $qy $cost] }
    }
    lassign $best iterm distance node at qx qy
    set left [lsearch -all -inline -not -exact $left $iterm]
    set join $node
    if {[llength $at]} {
      lassign $at sx sy
      if {$sx == [lindex $xs $node] && $sy == [lindex $ys $node]} {
        set join $node
      } elseif {$sx == [lindex $xs [lindex $parent $node]] && $sy == [lindex $ys [lindex $parent $node]]} {
        set join [lindex $parent $node]
      } else {
        # a Steiner point on the edge into node
        lappend xs $sx
        lappend ys $sy
        lappend parent [lindex $parent $node]
        set p [lindex $parent $node]
        lappend path [expr {[lindex $path $p] + abs($sx - [lindex $xs $p]) + abs($sy - [lindex $ys $p])}]
        lappend caps 0.0
        lappend pins ""
        set join [expr {[llength $xs] - 1}]
        lset parent $node $join
      }
    }
    lappend xs $qx
    lappend ys $qy
    lappend parent $join
    lappend path [expr {[lindex $path $join] + $distance}]
    set lib_pin [lindex [get_lib_pins */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
    lappend caps [expr {[get_property $lib_pin capacitance] * 1e-15}]
    lappend pins $iterm
  }

  set count [llength $xs]
  set children [lrepeat $count {}]
  set length [lrepeat $count 0.0]
  set total 0.0
  for {set i 1} {$i < $count} {incr i} {
    set p [lindex $parent $i]
    lset children $p [concat [lindex $children $p] $i]
    lset length $i [expr {(abs([lindex $xs $i] - [lindex $xs $p]) + abs([lindex $ys $i] - [lindex $ys $p])) / double($dbu) * 1e-6}]
    set total [expr {$total + [lindex $length $i]}]
  }
  set order [list 0]
  for {set k 0} {$k < [llength $order]} {incr k} { lappend order {*}[lindex $children [lindex $order $k]] }

  foreach scene [sta::scenes] {
    set r [est::wire_${kind}_resistance $scene]
    set c [est::wire_${kind}_capacitance $scene]
    set below $caps
    foreach i [lreverse [lrange $order 1 end]] {
      set p [lindex $parent $i]
      lset below $p [expr {[lindex $below $p] + [lindex $below $i] + $c * [lindex $length $i]}]
    }
    set delay [lrepeat $count 0.0]
    foreach i [lrange $order 1 end] {
      set l [lindex $length $i]
      lset delay $i [expr {[lindex $delay [lindex $parent $i]] + $r * $l * ($c * $l / 2.0 + [lindex $below $i])}]
    }
    for {set i 1} {$i < $count} {incr i} {
      if {[lindex $pins $i] eq ""} continue
      foreach edge [get_timing_edges -from [mend_pin $driver] -to [mend_pin [lindex $pins $i]]] {
        foreach arc [$edge timing_arcs] {
          foreach bound {max min} { sta::set_arc_delay $edge $arc $scene $bound [lindex $delay $i] }
        }
      }
    }
    set wire_cap [expr {$c * $total}]
  }
  # the timer's loads are in fF
  set_load [expr {$wire_cap * 1e15}] [get_nets [$net getName]]
  return [expr {$total * 1e6}]
}

# the worst hold slack over pins; the other sinks of a buffer's input net are timed with its loads, since
# a buffer taken out or made a delay cell changes that net's load and so its driver's speed: on the tree
# stage's database the trim and merge without this check took the worst hold from -74.9 to -109.0 ps in
# the placement estimate, though each kept its own loads at the margin
proc mend_hold_floor {iterms} {
  set worst 1e30
  foreach iterm $iterms {
    set worst [expr {min($worst, [mend_value [mend_pin $iterm] slack_min 1e30])}]
  }
  return $worst
}

proc mend_other_sinks {net inst} {
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} { lappend others $iterm }
  }
  return $others
}

# Hold buffers (the repairs name them hold*) that no path needs: each, most hold slack first, is taken
# out and its loads joined to its input net, each joined load timed with the Elmore delay of a wire from
# the net's driver (mend_wire_pin), and it is put back if the worst hold slack at those loads, over both
# corners, then falls below `margin` ps, or that of the net's other sinks below the margin or what they
# had. Buffers whose output is a port are left.
proc mend_trim_hold {margin} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set slack [get_property [get_pins [$inst getName]/Y] slack_min]
    if {$slack < $margin + 5.0} continue
    lappend candidates [list $inst $slack]
  }
  set removed 0
  set kept 0
  set started [clock seconds]
  utl::info FLW 943 "eco mend: [llength $candidates] hold buffers with [format %.0f [expr {$margin + 5.0}]] ps of hold slack or more to try"
  foreach entry [lsort -real -decreasing -index 1 $candidates] {
    if {($removed + $kept) % 2000 == 0 && $removed + $kept} {
      utl::info FLW 944 "eco mend: hold trim at $removed out, $kept kept, [expr {[clock seconds] - $started}] s"
    }
    set inst [lindex $entry 0]
    set name [$inst getName]
    set output [$inst findITerm Y]
    set out_net [$output getNet]
    set in_net [[$inst findITerm A] getNet]
    if {$in_net eq "NULL"} { incr kept; continue }
    if {[get_property [get_pins $name/Y] slack_min] < $margin + 5.0} { incr kept; continue }
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set others [mend_other_sinks $in_net $inst]
    set others_before [mend_hold_floor $others]
    set master [$inst getMaster]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set out_name [$out_net getName]
    foreach iterm $loads { $iterm disconnect; $iterm connect $in_net }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    set driver [$in_net getFirstOutput]
    if {$driver ne "NULL"} {
      foreach iterm $loads { mend_wire_pin $driver $iterm }
    }
    set worst [mend_hold_floor $loads]
    set others_after [mend_hold_floor $others]
    if {$others_after < min($others_before, $margin)} { set worst $others_after }
    if {$worst >= $margin} {
      incr removed
      continue
    }
    # put back
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set out_net [odb::dbNet_create $block $out_name]
    [$inst findITerm A] connect $in_net
    [$inst findITerm Y] connect $out_net
    foreach iterm $loads { $iterm disconnect; $iterm connect $out_net }
    incr kept
  }
  return [list $removed $kept]
}

# Runs of hold buffers in a chain, each driving only the next, become one delay cell: three become the
# kit's HB4 delay cell, or else two its HB3 or HB4 (with a light load at FF, a BUFx2 takes about 20 ps,
# an HB3 33 and an HB4 42, in 1.2 and 1.4 times its area). The last buffer of the run becomes the delay
# cell where it stands, so that its output net keeps its routed wire in the timer: an HB cell's delay at
# SS grows with its load and input edge far faster than a BUFx2's, and in run mend-5, whose merge made the
# first buffer the delay cell and joined the last one's loads to it without wire, two delay cells read
# 139 and 158 ps at SS once routed and setup fell to -103.3 ps. The earlier buffers are taken out and the
# delay cell's input joined to their input net, that pin timed with the Elmore delay of a wire from the
# net's driver (mend_wire_input); they must lie within `span` um of the last. A run is tried only if its
# loads have `setup_try` ps of setup slack or more and their hold slack, less the FF delay that the run
# loses to the delay cell, reaches the margin. A merge stands if the loads keep the hold margin, the
# other sinks of the input net keep it or what they had, the loads keep `setup_floor` ps of setup slack,
# their slew stays under `slew` ps and the delay cell's own output edge under `edge` ps (at SS an HB4's
# edge reaches 137 ps at half its 23.04 fF capacitance limit); otherwise all is put back.
proc mend_merge_hold {margin slew edge setup_try setup_floor span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  foreach name {HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { utl::error FLW 958 "eco mend: no master $name" }
    lappend delays $master
  }
  lassign $delays hb3 hb4
  # the ends of chains first, most hold slack first, so that a chain of three becomes one HB4 behind its
  # last buffer rather than an HB3 in its middle
  set candidates {}
  foreach inst [$block getInsts] {
    if {[mend_chain_driver $inst $buffer] eq ""} continue
    set end 1
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [mend_chain_driver [$iterm getInst] $buffer] ne ""} { set end 0 }
    }
    lappend candidates [list [$inst getName] [mend_value [get_pins [$inst getName]/Y] slack_min 0.0] $end]
  }
  set candidates [lsort -integer -decreasing -index 2 [lsort -real -decreasing -index 1 $candidates]]
  utl::info FLW 959 "eco mend: [llength $candidates] pairs of hold buffers to try to merge"
  set merged 0
  set kept 0
  set tried 0
  set started [clock seconds]
  foreach entry $candidates {
    if {($merged + $kept) % 2000 == 0 && $merged + $kept} {
      utl::info FLW 960 "eco mend: hold merge at $merged cells out, $kept kept, $tried tried, [expr {[clock seconds] - $started}] s"
    }
    # by name, since a merge destroys buffers that later entries name
    set name [lindex $entry 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getMaster] ne $buffer} continue
    set first [mend_chain_driver $inst $buffer]
    if {$first eq ""} { incr kept; continue }
    set loads {}
    set setup_before 1e30
    set hold_before 1e30
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend loads $iterm
      set pin [mend_pin $iterm]
      set setup_before [expr {min($setup_before, [mend_value $pin slack_max -1e30])}]
      set hold_before [expr {min($hold_before, [mend_value $pin slack_min -1e30])}]
    }
    if {$setup_before < $setup_try} { incr kept; continue }
    # three buffers into an HB4 first, then two into an HB3 or HB4; a merge put back makes the buffers anew,
    # so the run is found again for each try
    set done 0
    foreach size {3 2} masters [list [list $hb4] [list $hb3 $hb4]] light {42.0 33.0} {
      set inst [$block findInst $name]
      set first [mend_chain_driver $inst $buffer]
      set run [list $first]
      if {$size == 3} {
        set third [mend_chain_driver $first $buffer]
        if {$third eq ""} continue
        set run [list $third $first]
      }
      # the run's delay at the fast corner, from its input to the last buffer's output, less the delay cell's
      set run_delay [expr {[mend_value [get_pins $name/Y] arrival_min_rise 0.0] - [mend_value [mend_pin [[lindex $run 0] findITerm A]] arrival_min_rise 1e30]}]
      if {$hold_before - max(0.0, $run_delay - $light) < $margin} continue
      set near 1
      lassign [$inst getLocation] x y
      foreach cell $run {
        lassign [$cell getLocation] cx cy
        if {abs($cx - $x) + abs($cy - $y) > $span * $dbu} { set near 0 }
      }
      if {!$near} continue
      incr tried
      if {[mend_try_merge $inst $run $masters $loads $buffer $margin $slew $edge $setup_floor]} {
        incr merged [llength $run]
        set done 1
        break
      }
    }
    if {!$done} { incr kept }
  }
  utl::info FLW 964 "eco mend: hold merge, $tried runs tried"
  return [list $merged $kept]
}

# the hold buffer that drives only this one, or ""
proc mend_chain_driver {inst buffer} {
  if {![string match hold* [$inst getName]] || [$inst getMaster] ne $buffer} { return "" }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]] || [llength [$in_net getBTerms]]} { return "" }
  if {[llength [$in_net getITerms]] != 2} { return "" }
  set driver [$in_net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set driver [$driver getInst]
  if {![string match hold* [$driver getName]] || [$driver getMaster] ne $buffer} { return "" }
  return $driver
}

# the buffers of `run` before `cell` in its chain are taken out, cell's input joined to the first one's
# input net, and cell becomes the first of masters that keeps the checks; otherwise all is put back
proc mend_try_merge {cell run masters loads buffer margin slew edge setup_floor} {
  set block [ord::get_db_block]
  set source [[[lindex $run 0] findITerm A] getNet]
  if {$source eq "NULL" || [$source getFirstOutput] eq "NULL"} { return 0 }
  set driver [$source getFirstOutput]
  set others [mend_other_sinks $source [lindex $run 0]]
  set others_before [mend_hold_floor $others]
  set saved {}
  foreach earlier $run {
    lappend saved [list [$earlier getName] [$earlier getLocation] [$earlier getOrient] [[[$earlier findITerm Y] getNet] getName]]
  }
  set input [$cell findITerm A]
  $input disconnect
  foreach earlier $run {
    [$earlier findITerm A] disconnect
    set net [[$earlier findITerm Y] getNet]
    odb::dbInst_destroy $earlier
    odb::dbNet_destroy $net
  }
  $input connect $source
  mend_wire_input $driver $cell
  set name [$cell getName]
  foreach master $masters {
    $cell swapMaster $master
    set hold 1e30
    set setup 1e30
    set worst_slew 0.0
    foreach iterm $loads {
      set pin [mend_pin $iterm]
      set hold [expr {min($hold, [mend_value $pin slack_min 1e30])}]
      set setup [expr {min($setup, [mend_value $pin slack_max 1e30])}]
      set worst_slew [expr {max($worst_slew, [mend_value $pin slew_max 0.0])}]
    }
    set own_edge [mend_value [get_pins $name/Y] slew_max 1e30]
    set others_after [mend_hold_floor $others]
    if {$others_after < min($others_before, $margin)} { set hold $others_after }
    if {$hold >= $margin && $setup >= $setup_floor && $worst_slew <= $slew && $own_edge <= $edge} { return 1 }
  }
  # put back
  $cell swapMaster $buffer
  $input disconnect
  set net $source
  foreach entry $saved {
    lassign $entry earlier location orient out_name
    set inst [odb::dbInst_create $block $buffer $earlier]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set out_net [odb::dbNet_create $block $out_name]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out_net
    set net $out_net
  }
  $input connect $net
  return 0
}

# the worst slack, from the worst path of each group: after the edits above, the timer's running worst
# read -551.2 ps of setup where its paths gave -126.8 ps (a probe on route-14's database)
proc mend_worst {delay} {
  set worst 1e30
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1] {
    set slack [$end slack]
    if {$slack < $worst} { set worst $slack }
  }
  return [format %.1f [expr {$worst * 1e12}]]
}

# the round: setup and slew by cell strength and slew splits on extracted wires first, then the hold merge and trim while those
# wires still hold, then the clock nets, whose new nets have no wires until the final extraction
proc mend_round {margin} {
  utl::info FLW 950 "eco mend: at the start, setup [mend_worst max] ps, hold [mend_worst min] ps"
  set setup [mend_setup_cells 150.0 3]
  utl::info FLW 945 "eco mend: $setup cells on failing setup paths made stronger, setup [mend_worst max] ps"
  set split [mend_split_slew 280.0]
  utl::info FLW 957 "eco mend: $split nets split for slew, setup [mend_worst max] ps"
  # 315 ps, just below the 320 ps limit: in run mend-2, from 288 ps, the new routes of nets whose driver
  # was made stronger read over the limit at pins that route-14 had under it (its sign-off)
  set slew [mend_signal_slew 315.0 5]
  utl::info FLW 946 "eco mend: $slew cells made stronger for slew"
  # the merge before the trim, then each once more: a delay cell gives its run a little less delay at FF
  # than the buffers that it replaces, so the chains that the trim leaves at the margin no longer take one.
  # On route-14's tree-stage database in the placement estimate the merge then the trim took 3,612 and 2,738
  # cells out, against 3,132 and 2,262 the other way round, and the second pair 56 and 19 more. Delay
  # cells are named as hold buffers, so the trim may take them out too. Runs are tried from 120 ps of
  # setup slack and kept from 80 ps, within 5 um, with 150 ps of slew at the loads and 100 ps at the
  # delay cell's output: margins for the input pin's estimate and for the new routes
  set merged 0
  set removed 0
  foreach pass {1 2} {
    lassign [mend_merge_hold $margin 150.0 100.0 120.0 80.0 5.0] out kept
    incr merged $out
    utl::info FLW 961 "eco mend: $out hold buffers merged into delay cells, $kept kept, hold [mend_worst min] ps, setup [mend_worst max] ps"
    lassign [mend_trim_hold $margin] out kept
    incr removed $out
    utl::info FLW 947 "eco mend: $out hold buffers taken out, $kept kept, hold [mend_worst min] ps, setup [mend_worst max] ps"
  }
  utl::info FLW 962 "eco mend: $merged hold buffers merged and $removed taken out in all"
  # the limit is 60 ps at the typical corner; this timer, the flow's two corners on the extracted wires, read
  # route-14's worst clock pin within 0.1 ps of sign-off's figure; a margin of 8 ps
  # leaf buffers' inputs from 250 ps: the electrical limit is 320 ps, which the fast corner's wires at
  # sign-off read about 7% above this timer on route-14's worst clock buffer input
  lassign [mend_clock_slew 52.0 250.0] swapped repeated
  utl::info FLW 948 "eco mend: clock nets, $swapped drivers made stronger, $repeated repeaters, hold [mend_worst min] ps, setup [mend_worst max] ps"
}
