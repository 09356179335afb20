# units: ps and fF, as in the ASAP7 Liberty
source /opt/signoff/sdc.tcl

# clocks
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]

# the tester shifts aclk at the same 10 ns as clk with rising edges aligned, so it stays a clock of clk
create_generated_clock -name aclk -source [get_ports clk] -divide_by 1 [get_ports aclk]
set aclk_period $clk_period

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test inputs
# shift mode: reset synchronisers bypassed, and the scan-out gates open
set_case_analysis 1 [get_ports scan_mode]
# scan_enable is left free and timed as an input with the budget of the ports below, so that this mode
# judges its tree to every scan-enable and clock-gate test-enable pin, at setup and at hold

# derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# the macros have only a typical view, so their delays take twice the margin
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ports, at 40% of the shift period
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.4 * $clk_period}] [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max [expr {0.4 * $clk_period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# asynchronous resets
# rst_n asserts at the clear pins of pwc_reset_sync, whose release stages synchronise it, so it keeps a bound of one clk period
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# rst_n asserts asynchronously, so it has no hold check
set_false_path -hold -from [get_ports rst_n]
# aresetn asserts at the clear pins of its pwc_reset_sync in the aclk domain, so it keeps a bound of one aclk period
set_max_delay -ignore_clock_latency $aclk_period -from [get_ports aresetn]
# aresetn asserts asynchronously, so it has no hold check
set_false_path -hold -from [get_ports aresetn]
