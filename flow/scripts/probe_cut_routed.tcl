# probe: a routed database cut down to a window, for trying the router's restart on a database with wires
# in minutes. Cells whose centre lies outside the window are removed, and block pins with them; nets left
# with fewer than two pins are removed, nets that lost a pin keep no wires (the router routes them again
# from their guides), and the other nets keep their wires. Macros, rows and the grid stay whole.
#   PROBE_IN, PROBE_OUT   databases read and written
#   PROBE_WINDOW          x0 y0 x1 y1 in um
read_db $::env(PROBE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(PROBE_WINDOW) x0 y0 x1 y1
foreach edge {x0 y0 x1 y1} { set $edge [expr {round([set $edge] * $dbu)}] }
proc inside {box} {
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  expr {$cx >= $::x0 && $cx < $::x1 && $cy >= $::y0 && $cy < $::y1}
}
set cut {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [inside [$inst getBBox]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set cut [$net getName] 1 }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![$net isSpecial]} { dict set cut [$net getName] 1 }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [inside [$inst getBBox]]} continue
  odb::dbInst_destroy $inst
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net isSpecial]} continue
  odb::dbBTerm_destroy $bterm
}
set kept 0
set rewired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    odb::dbNet_destroy $net
    continue
  }
  if {[dict exists $cut [$net getName]]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rewired
  } else {
    incr kept
  }
}
puts "probe_cut_routed: [llength [$block getInsts]] instances, $kept nets keep their wires, $rewired lose them"
write_db $::env(PROBE_OUT)
