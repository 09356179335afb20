# units: ps and fF, as in the ASAP7 Liberty
source /opt/signoff/sdc.tcl

# clocks
set clk_period 909.09
create_clock -name clk -period $clk_period [get_ports clk]

# aclk is clk divided by two outside the slice with rising edges aligned, so it is timed as a divided clock of clk
create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 [get_ports aclk]
set aclk_period [expr {2 * $clk_period}]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test inputs
# functional mode: reset synchronisers in use
set_case_analysis 0 [get_ports scan_mode]
# the flow leaves scan_enable free (FLOW_SCAN_FREE=1), so that shift paths get hold repair too
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  # functional mode: every scan flop on its functional input
  set_case_analysis 0 [get_ports scan_enable]
} else {
  # scan_enable is static in functional mode; the shift mode times its setup and hold at the shift clock,
  # and the flow repairs only its hold here
  set_false_path -setup -from [get_ports scan_enable]
}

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

# switch request and response
set switch_inputs [get_ports {req_valid req_opcode* req_addr* req_host* req_tag* req_be* req_data* rsp_ready}]
set switch_outputs [get_ports {req_ready rsp_valid rsp_opcode rsp_status* rsp_tag* rsp_host* rsp_data*}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 410 $switch_inputs
set_input_delay {*}$outside -min 0 $switch_inputs
set_output_delay {*}$outside -max 410 $switch_outputs
set_output_delay {*}$outside -min 0 $switch_outputs

# memory request and read return
set memory_inputs [get_ports {mreq_credit mrd_valid mrd_id* mrd_poison mrd_data*}]
set memory_outputs [get_ports {mreq_valid mreq_write mreq_addr* mreq_id* mreq_poison mreq_data* mrd_credit}]
set_input_delay {*}$outside -max 455 $memory_inputs
set_input_delay {*}$outside -min 0 $memory_inputs
set_output_delay {*}$outside -max 455 $memory_outputs
set_output_delay {*}$outside -min 0 $memory_outputs

# axi4-lite
set axil_inputs [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp* irq}]
set outside_axil [at_mean_arrival aclk]
set_input_delay {*}$outside_axil -max 640 $axil_inputs
set_input_delay {*}$outside_axil -min 0 $axil_inputs
set_output_delay {*}$outside_axil -max 640 $axil_outputs
set_output_delay {*}$outside_axil -min 0 $axil_outputs

# scan, test and resets, at 40% of their clock
set core_test_inputs [get_ports {scan_enable scan_mode rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max [expr {0.4 * $clk_period}] $core_test_inputs
set_input_delay {*}$outside -min 0 $core_test_inputs
set_output_delay {*}$outside -max [expr {0.4 * $clk_period}] $core_test_outputs
set_output_delay {*}$outside -min 0 $core_test_outputs

set axil_test_inputs [get_ports {aresetn scan_in[15]}]
set_input_delay {*}$outside_axil -max [expr {0.4 * $aclk_period}] $axil_test_inputs
set_input_delay {*}$outside_axil -min 0 $axil_test_inputs
set_output_delay {*}$outside_axil -max [expr {0.4 * $aclk_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$outside_axil -min 0 [get_ports {scan_out[15]}]

# asynchronous resets
# rst_n asserts at the clear pins of pwc_reset_sync, whose release stages synchronise it, so it keeps a bound of one clk period
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# rst_n asserts asynchronously, so it has no hold check
set_false_path -hold -from [get_ports rst_n]
# aresetn asserts at the clear pins of its pwc_reset_sync in the aclk domain, so it keeps a bound of one aclk period
set_max_delay -ignore_clock_latency $aclk_period -from [get_ports aresetn]
# aresetn asserts asynchronously, so it has no hold check
set_false_path -hold -from [get_ports aresetn]
