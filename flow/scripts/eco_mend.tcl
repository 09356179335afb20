# The mend round of the eco stage (ECO_MEND=1): edits on a routed and repaired database, timed on its
# extracted wires, that the first round's repairs cannot make. The first round's design-rule repair sizes
# the buffers that it adds on wire-load models, the tree stage's leaves can span more than their buffer
# drives with a sharp edge, and the hold repair before routing pads paths on placement estimates. Each
# procedure edits the database alone, and the stage reroutes every net whose pins it changed.
#
# The timer holds the extracted wires of every net that these edits leave as it was. A net that an edit
# joins or splits has none until the final extraction, so the timer sees it without wire: its delay is
# low, which keeps the hold trim below on the safe side, and its slew is not judged again here.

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
  # The new input has no wire in the timer until the final extraction, so its sinks would read their clock
  # early by that wire's delay. Its Elmore delay, one clock-layer segment of the Manhattan length from the
  # driver to the repeater into the repeater's input, is set on the timer's arc, per scene. The slow
  # sinks' old wire delay is not it: on clknet_5_1__leaf_clk_regs, whose long wire carried every sink's
  # load, that read 80.5 ps (a probe of run mend-3's round) against 18.4 ps at the routed repeater's input,
  # and the hold repair left u_ingress.a_tag[5] with 89.3 ps of hold slack (21.5 ps in run mend-2) and
  # -104.7 ps of setup at sign-off
  set dbu [$block getDbUnitsPerMicron]
  lassign [$driver getAvgXY] found x0 y0
  set length [expr {(abs($x0 - $sum_x / [llength $slow]) + abs($y0 - $sum_y / [llength $slow])) / double($dbu) * 1e-6}]
  set input [expr {[get_property [lindex [get_lib_pins */BUFx12f_ASAP7_75t_L/A] 0] capacitance] * 1e-15}]
  set edges [get_timing_edges -from [mend_pin $driver] -to [get_pins mend_clkbuf_$index/A]]
  if {![llength $edges]} { utl::error FLW 954 "eco mend: no timing arc into mend_clkbuf_$index/A" }
  foreach scene [sta::scenes] {
    set r [expr {[est::wire_clk_resistance $scene] * $length}]
    set c [expr {[est::wire_clk_capacitance $scene] * $length}]
    set elmore [expr {$r * ($c / 2.0 + $input)}]
    # the timer's arc delays are in seconds
    foreach edge $edges {
      foreach arc [$edge timing_arcs] {
        foreach delay {max min} { sta::set_arc_delay $edge $arc $scene $delay $elmore }
      }
    }
  }
  return 1
}

# Hold buffers (the repairs name them hold*) that no path needs: each, most hold slack first, is taken
# out and its loads joined to its input net, and it is put back if the worst hold slack at those loads,
# over both corners, then falls below `margin` ps. Buffers whose output is a port are left.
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
    set master [$inst getMaster]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set out_name [$out_net getName]
    foreach iterm $loads { $iterm disconnect; $iterm connect $in_net }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    set worst 1e30
    foreach iterm $loads {
      set slack [get_property [mend_pin $iterm] slack_min]
      if {$slack < $worst} { set worst $slack }
    }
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

# the round: setup and slew by cell strength on extracted wires first, then the hold trim while those
# wires still hold, then the clock nets, whose new nets have no wires until the final extraction
proc mend_round {margin} {
  utl::info FLW 950 "eco mend: at the start, setup [mend_worst max] ps, hold [mend_worst min] ps"
  set setup [mend_setup_cells 150.0 3]
  utl::info FLW 945 "eco mend: $setup cells on failing setup paths made stronger, setup [mend_worst max] ps"
  # 315 ps, just below the 320 ps limit: in run mend-2, from 288 ps, the new routes of nets whose driver
  # was made stronger read over the limit at pins that route-14 had under it (its sign-off)
  set slew [mend_signal_slew 315.0 5]
  utl::info FLW 946 "eco mend: $slew cells made stronger for slew"
  lassign [mend_trim_hold $margin] removed kept
  utl::info FLW 947 "eco mend: $removed hold buffers taken out, $kept kept, hold [mend_worst min] ps, setup [mend_worst max] ps"
  # the limit is 60 ps at the typical corner; this timer, the flow's two corners on the extracted wires, read
  # route-14's worst clock pin within 0.1 ps of sign-off's figure; a margin of 8 ps
  # leaf buffers' inputs from 250 ps: the electrical limit is 320 ps, which the fast corner's wires at
  # sign-off read about 7% above this timer on route-14's worst clock buffer input
  lassign [mend_clock_slew 52.0 250.0] swapped repeated
  utl::info FLW 948 "eco mend: clock nets, $swapped drivers made stronger, $repeated repeaters, hold [mend_worst min] ps, setup [mend_worst max] ps"
}
