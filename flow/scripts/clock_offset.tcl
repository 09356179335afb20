# how far aclk's edges may stand from clk's at the pins, from the worst register-to-register slack
# between the two clocks at one corner, in the functional mode, with sign-off's parasitics
set corner $::env(CLOCK_OFFSET_CORNER)
set libs [expr {$corner eq "ss" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libs { read_liberty $lib }
read_db $::env(CLOCK_OFFSET_ODB)
read_spef $::env(CLOCK_OFFSET_SPEF)

unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_OFFSET_SDC)

proc worst {from to delay} {
  set paths [find_timing_paths -from [all_registers -clock $from] -to [all_registers -clock $to] -path_delay $delay]
  if {![llength $paths]} {
    puts "clock_offset: no $delay path from $from to $to"
    exit 1
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "clock_offset: %s %s to %s %s slack %.1f ps, %s to %s" $::env(CLOCK_OFFSET_CORNER) $from $to \
    [expr {$delay eq "max" ? "setup" : "hold"}] $slack [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  return $slack
}

# aclk later than clk by d adds d to the setup slack of clk-to-aclk paths and to the hold slack of
# aclk-to-clk paths, and takes it from the other two
set setup_in [worst clk aclk max]
set hold_in [worst clk aclk min]
set setup_out [worst aclk clk max]
set hold_out [worst aclk clk min]
puts [format "clock_offset: %s aclk may lag clk by %.1f ps and lead it by %.1f ps" $corner \
  [expr {min($hold_in, $setup_out)}] [expr {min($setup_in, $hold_out)}]]
