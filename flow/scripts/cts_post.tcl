set block [ord::get_db_block]

# each macro joins the leaf net of the nearest register that its own clock net reaches through buffers
proc buffered_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(SDFH|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      } elseif {[regexp {^(BUF|CLKBUF|HB)} [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $sinks
}

dict for {name root} $::macro_clocks {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach sink [buffered_sinks [$block findNet $root]] {
    lassign [$sink getAvgXY] found sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} { set best $sink; set best_distance $distance }
  }
  if {$best eq ""} { error "cts_post: no register under $root for $name" }
  $pin connect [$best getNet]
  utl::info FLW 904 "cts_post: $name on [[$best getNet] getName], [format %.1f [expr {$best_distance / 1000.0}]] um from [[$best getInst] getName]"
}

# port budgets now count from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(KOCHAB_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
