# holds the placed or the final database and the flow settings to the floorplan and scan targets
set results $::env(FLOW_RESULTS)
set odb [expr {[info exists ::env(FLOW_CHECK_ODB)] ? $::env(FLOW_CHECK_ODB) : "$results/3_place.odb"}]
# placement's own bar (70% utilisation) is not held to the final database, which is judged on the rest
set stage [expr {[info exists ::env(FLOW_CHECK_STAGE)] ? $::env(FLOW_CHECK_STAGE) : "place"}]
if {$stage ni {place final}} {
  puts "check_floorplan: FLOW_CHECK_STAGE is '$stage', not place or final"
  exit 1
}
read_db $odb
puts "check_floorplan: $stage database $odb"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} { puts "ok   $message" }
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# a deliberately broken copy for the check's own test
if {[info exists ::env(FLOW_CHECK_DAMAGE)]} {
  source $::env(FLOW_CHECK_DAMAGE)
}

# flow settings
set settings {}
set config [open [file join [file dirname [info script]] config.mk]]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> key value]} { dict set settings $key [string trim $value] }
}
close $config
foreach {key wanted} {MAX_ROUTING_LAYER M7 DIE_AREA {0 0 351.9 178.0}} {
  if {![dict exists $settings $key] || [dict get $settings $key] ne $wanted} {
    fail "setting $key is '[expr {[dict exists $settings $key] ? [dict get $settings $key] : ""}]', not $wanted"
  } else {
    pass "setting $key = $wanted"
  }
}

# outline and utilisation
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set aspect [expr {$core_width / $core_height}]
if {$aspect < 1.9 || $aspect > 2.1} { fail "core aspect [format %.3f $aspect], not about 2:1" } else { pass "core [format {%.1f x %.1f} $core_width $core_height] um" }

# taps, fill and decaps are no logic cells, so they count neither in the area nor in the Vt shares
set cell_area 0.0
set macro_area 0.0
set cells 0
set physical 0
set slvt 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr physical
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  if {[string match DFFHQx4* [$master getName]]} { fail "[$inst getName] is a DFFHQx4, which has no scan twin" }
}
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db "$results/1_synth.odb"
set synth_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
odb::dbDatabase_destroy $synth_db
set start [expr {100.0 * $synth_area / $core_area}]
if {abs($start - 52.0) > 1.5} { fail "starting utilisation [format %.1f $start]%, not 52%" } else { pass "starting utilisation [format %.1f $start]% (synthesis over the core)" }
if {$stage eq "final"} {
  pass "utilisation [format %.1f $utilisation]%, $cells cells besides $physical taps, fill and decaps (placement's 70% bar not held here)"
} elseif {$utilisation > 70.0} {
  fail "placed utilisation [format %.1f $utilisation]%"
} else {
  pass "placed utilisation [format %.1f $utilisation]%, $cells cells besides $physical taps"
}
set share [expr {100.0 * $slvt / $cells}]
if {$share > 25.0} { fail "SLVT [format %.1f $share]% of $cells cells" } else { pass "SLVT [format %.1f $share]% of $cells cells ($slvt)" }

# macros: one row about 25 um above the south edge, each lane pair facing across its channel
set by_master {}
foreach inst $macros { dict lappend by_master [[$inst getMaster] getName] $inst }
set expected {fakeram_256x128 8 fakeram_256x64 2 fakeram7_64x256 2}
dict for {master count} $expected {
  set found [expr {[dict exists $by_master $master] ? [llength [dict get $by_master $master]] : 0}]
  if {$found != $count} { fail "$found $master, $count expected" }
}
set row_bottom [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
set lift [expr {[um $row_bottom] - [um [$core yMin]]}]
if {$lift < 20 || $lift > 30} { fail "macro row [format %.1f $lift] um above the south edge" } else { pass "macro row [format %.1f $lift] um above the south edge" }

# pair each macro that faces east (MY) with the next one east of it of the same master, facing west (R0)
set columns {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
  set orient [$inst getOrient]
  if {$orient ni {MY R0}} { fail "[$inst getName] is $orient" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "[$inst getName] is [$inst getPlacementStatus]" }
}
set faced 0
foreach inst $macros {
  if {[$inst getOrient] ne "MY"} continue
  set box [$inst getBBox]
  set partner ""
  foreach other $macros {
    if {[$other getOrient] ne "R0" || [[$other getMaster] getName] ne [[$inst getMaster] getName]} continue
    if {[[$other getBBox] yMin] != [$box yMin]} continue
    set gap [um [expr {[[$other getBBox] xMin] - [$box xMax]}]]
    if {$gap > 0 && $gap < 20} { set partner $other }
  }
  if {$partner eq ""} { fail "[$inst getName] faces no partner"; continue }
  set gap [um [expr {[[$partner getBBox] xMin] - [$box xMax]}]]
  if {abs($gap - 12.0) > 1.0} { fail "channel of [format %.2f $gap] um between [$inst getName] and [$partner getName]" } else { incr faced }
}
if {$faced == 6} { pass "six facing pairs across 12 um channels" } else { fail "$faced facing pairs, 6 expected" }

# tags above checks in the middle column, data pairs two to each side
set tags [dict get $by_master fakeram7_64x256]
set checks [dict get $by_master fakeram_256x64]
foreach tag $tags {
  set below 0
  foreach check $checks {
    if {[[$check getBBox] xMax] == [[$tag getBBox] xMax] || [[$check getBBox] xMin] == [[$tag getBBox] xMin]} {
      if {[[$check getBBox] yMax] <= [[$tag getBBox] yMin]} { incr below }
    }
  }
  if {$below != 1} { fail "[$tag getName] stands above no check macro" }
}
set middle_lx [tcl::mathfunc::min {*}[lmap inst $tags {[$inst getBBox] xMin}]]
set middle_ux [tcl::mathfunc::max {*}[lmap inst $tags {[$inst getBBox] xMax}]]
set west_data 0
set east_data 0
foreach inst [dict get $by_master fakeram_256x128] {
  if {[[$inst getBBox] xMax] <= $middle_lx} { incr west_data } elseif {[[$inst getBBox] xMin] >= $middle_ux} { incr east_data }
}
if {$west_data != 4 || $east_data != 4} { fail "data macros $west_data west and $east_data east of the tags" } else { pass "five columns: two lane pairs each side of the tag and check column" }

# keep-outs: no standard cell within 2 um of a macro
set halo [expr {round(2.0 * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} { fail "[$inst getName] inside the keep-out of [$macro getName]" }
    }
  }
}
if {$intruders == 0} { pass "no cell in a macro keep-out" } elseif {$intruders > 5} { fail "$intruders cells in keep-outs in all" }

# pins: sides, layers and order
set south_groups {req rsp mrd mreq}
set south {}
set west {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} { fail "$name has [llength $pins] pins"; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  regexp {^([a-z]+)_} $name -> prefix
  set on_south [expr {[$box yMin] == [[$block getDieArea] yMin]}]
  set on_west [expr {[$box xMin] == [[$block getDieArea] xMin]}]
  if {[info exists prefix] && $prefix in $south_groups} {
    if {!$on_south || $layer ni {M5 M7}} { fail "$name on $layer, not on the south edge on M5 or M7" }
    lappend south [list $x $name]
  } else {
    if {!$on_west || $layer ni {M4 M6}} { fail "$name on $layer, not on the west edge on M4 or M6" }
    lappend west [list $y $name]
  }
  unset -nocomplain prefix
}

# order: interfaces west to east, and bits ascending within each signal
proc check_order {pins groups edge} {
  set last_group -1
  set last_bit {}
  set bad 0
  foreach entry $pins {
    set name [lindex $entry 1]
    regexp {^([A-Za-z0-9_]+?)(?:\[([0-9]+)\])?$} $name -> signal bit
    set group -1
    for {set g 0} {$g < [llength $groups]} {incr g} {
      foreach pattern [lindex $groups $g] { if {[string match $pattern $signal]} { set group $g } }
    }
    if {$group < $last_group} { fail "$edge: $name out of interface order"; incr bad }
    set last_group [expr {max($group, $last_group)}]
    if {$bit ne ""} {
      if {[dict exists $last_bit $signal] && $bit < [dict get $last_bit $signal]} { fail "$edge: $name after bit [dict get $last_bit $signal]"; incr bad }
      dict set last_bit $signal $bit
    }
  }
  return $bad
}
set south [lsort -integer -index 0 $south]
set west [lsort -integer -decreasing -index 0 $west]
if {![check_order $south {{req_*} {rsp_*} {mrd_*} {mreq_*}} south]} { pass "[llength $south] south pins in order: request, response, read return, memory request" }
if {![check_order $west {{axil_* irq} {clk aclk} {rst_n aresetn} {scan_*}} west]} { pass "[llength $west] west pins in order: AXI4-Lite, clocks, resets, scan" }

# routing layers: nothing but supply on M8 and M9
set high_signal 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in {M8 M9}} { incr high_signal }
    }
  }
}
set supply_top {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict set supply_top [[$box getTechLayer] getName] 1 }
    }
  }
}
if {$high_signal} { fail "$high_signal signal pins on M8 or M9" }
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
  if {![dict exists $supply_top $layer]} { fail "no supply on $layer" }
}
if {!$high_signal && [dict exists $supply_top M9] && [dict exists $supply_top M8]} { pass "supply on [lsort [dict keys $supply_top]], signals kept off M8 and M9" }

# scan chains: from each scan_in through SI and QN to its scan_out, past buffers; hold repair strings a
# dozen or more buffers on a link of the routed database
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 100 && [llength $nets]} {incr depth} {
    set next {}
    foreach n $nets {
      foreach bterm [$n getBTerms] { if {[string match scan_out* [$bterm getName]]} { lappend found $bterm } }
      foreach iterm [$n getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { lappend found $iterm }
        # past buffers, and the scan output's gate with scan_mode
        if {[regexp {^(BUF|INV|HB)} $master] || ([string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A")} {
          foreach out [$inst getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] } }
        }
      }
    }
    set nets $next
  }
  return $found
}
set clock_of {}
foreach port {clk aclk} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "CLK"} {
        dict set clock_of [$inst getName] $port
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB|CLK)} $master]} {
        foreach out [$inst getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] } }
      }
    }
  }
}
set on_chain {}
set chain_report {}
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set length 0
  set domains {}
  set ended 0
  while {$length < 20000} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} { fail "chain $chain: [llength $loads] scan loads after $length flops ([lmap load $loads {$load getName}])"; break }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      if {[$load getName] ne "scan_out\[$chain\]"} { fail "chain $chain ends on [$load getName]" }
      set ended 1
      break
    }
    set flop [$load getInst]
    if {[dict exists $on_chain [$flop getName]]} { fail "chain $chain: [$flop getName] seen twice"; break }
    dict set on_chain [$flop getName] $chain
    dict incr domains [expr {[dict exists $clock_of [$flop getName]] ? [dict get $clock_of [$flop getName]] : "none"}]
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {!$ended} continue
  set wanted [expr {$chain == 15 ? "aclk" : "clk"}]
  if {[dict keys $domains] ne [list $wanted]} { fail "chain $chain clocked by [dict keys $domains], not $wanted alone" }
  lappend chain_report $length
}
# every flip-flop but the reset synchronisers' is a scan flop on a chain; the synchronisers' stay plain
set scan_flops 0
set sync_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set sync [string match *_reset_sync.* [$inst getName]]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {$sync} { fail "[$inst getName] belongs to a reset synchroniser but is a scan flop" }
    if {![dict exists $on_chain [$inst getName]]} { fail "[$inst getName] is on no chain" }
  } elseif {[string match DFFHQN* $master]} {
    if {$sync} { incr sync_flops } else { fail "[$inst getName] is not a scan flop" }
  }
}
if {$sync_flops != 4} { fail "$sync_flops plain flops in the reset synchronisers, against 4 (two assert stages in each)" }
if {[llength $chain_report] == 16} { pass "16 chains over $scan_flops scan flops, lengths $chain_report; the synchronisers' $sync_flops plain flops stay off them" }

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
