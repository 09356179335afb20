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

# ports, at 40% of the shift period, against the clock whose registers take or drive them as in the
# functional mode, since scan_enable free also times the capture paths from and to the ports
set axil_names {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr*
  axil_rready aresetn scan_in[15] axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata*
  axil_rresp* irq scan_out[15]}
set axil_ports [get_ports $axil_names]
set axil_full_names [lmap port $axil_ports {get_full_name $port}]
set core_inputs [lmap port [all_inputs -no_clocks] {expr {[get_full_name $port] in $axil_full_names ? [continue] : $port}}]
set core_outputs [lmap port [all_outputs] {expr {[get_full_name $port] in $axil_full_names ? [continue] : $port}}]
set axil_inputs [lmap port [all_inputs -no_clocks] {expr {[get_full_name $port] in $axil_full_names ? $port : [continue]}}]
set axil_outputs [lmap port [all_outputs] {expr {[get_full_name $port] in $axil_full_names ? $port : [continue]}}]

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.4 * $clk_period}] $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max [expr {0.4 * $clk_period}] $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

set outside_axil [at_mean_arrival aclk]
set_input_delay {*}$outside_axil -max [expr {0.4 * $aclk_period}] $axil_inputs
set_input_delay {*}$outside_axil -min 0 $axil_inputs
set_output_delay {*}$outside_axil -max [expr {0.4 * $aclk_period}] $axil_outputs
set_output_delay {*}$outside_axil -min 0 $axil_outputs

# asynchronous resets
# rst_n asserts at the clear pins of pwc_reset_sync, whose release stages synchronise it, so it keeps a bound of one clk period
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# rst_n asserts asynchronously, so it has no hold check
set_false_path -hold -from [get_ports rst_n]
# aresetn asserts at the clear pins of its pwc_reset_sync in the aclk domain, so it keeps a bound of one aclk period
set_max_delay -ignore_clock_latency $aclk_period -from [get_ports aresetn]
# aresetn asserts asynchronously, so it has no hold check
set_false_path -hold -from [get_ports aresetn]
