design_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
flow_scripts := $(design_root)/flow/scripts

export DESIGN_NAME = kochab_pwc
export DESIGN_NICKNAME = kochab_pwc
export PLATFORM = asap7
export PLATFORM_HOME = $(design_root)/build/kit

# sources
export VERILOG_FILES ?= $(sort $(wildcard $(design_root)/rtl/*.v))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(design_root)/flow/constraints/kochab_pwc_func.sdc
export KOCHAB_SDC = $(SDC_FILE)
export FLOW_SCAN_FREE = 1

# macros
macro_masters = fakeram_256x128 fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach master,$(macro_masters),$(PLATFORM_HOME)/asap7/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(macro_masters),$(PLATFORM_HOME)/asap7/lib/NLDM/$(master).lib)

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# the first Vt named gives flops, ties and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 909
export ADDER_MAP_FILE =
# fsm recoding stays on because the RTL check pairs its one recoded register (slot_clear_index), and
# -nofsm costs 335 cells (run synth-1)
export SYNTH_ARGS = -noabc

# floorplan
# the outline of run freeze-1 (52% starting utilisation, 2:1, 2 um margin), fixed so that later RTL
# changes do not move it; the core is on the site and row grid
export DIE_AREA = 0 0 351.9 178.0
export CORE_AREA = 2.052 2.16 349.866 175.77
export FOOTPRINT_TCL = $(flow_scripts)/pins.tcl
export POST_FLOORPLAN_TCL = $(flow_scripts)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(flow_scripts)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(flow_scripts)/pdn.tcl

# placement
# a site of padding on each side of every cell (run route-6) left global routing with 3,803 overflowing
# gcells after five rounds against 2,513 without it, and setup after the tree 46 ps worse, so cells abut
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(flow_scripts)/scan_stitch.tcl

# clock tree
export PRE_CTS_TCL = $(flow_scripts)/cts_pre.tcl
export POST_CTS_TCL = $(flow_scripts)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# the stock choice of BUFx24 alone left the registers' arrivals 550 to 800 ps apart at the slow corner; with
# BUFx12f and BUFx8 below the root most of them lie within 50 ps
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L}

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
export SKIP_LAST_GASP = 1
export SKIP_REPORT_METRICS = 1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(flow_scripts)/grt_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
# repair at global route started at -512.8 ps over 1,670 endpoints in route-7 and had reached -348.4 ps after
# 130 of them in 15 minutes, so it would have taken hours; an estimate from the same routes in a session of its
# own read -4.3 ps, and the cause of the difference is open. With the tree's non-default rules removed before
# global routing (grt_pre.tcl), route-8's tree reads -112.2 ps of setup over 1,189 endpoints and -64.5 ps of
# hold over 977 at global routing, against -981.9 ps and -583.1 ps with them (run route-11), so global
# routing repairs its own estimate again before detailed routing
export SKIP_INCREMENTAL_REPAIR = 0

# detailed routing: the router's stock schedule, pass by pass in drt_pre.tcl, on workers of 14 gcells in
# place of the stock 7. With 7, a first pass took 2 h 11 min on 12 threads with a 45 GB peak (run route-8);
# on a 40 um slice, workers of 14 gcells left 26% fewer markers after the first pass in 22% less routing time
# and 35% less memory, and 628 markers after the second pass (run route-12's probes). Antennas are repaired
# by drt_post.tcl, pass by pass, since the router's own call on a routed database spends three passes before
# it fixes anything. ROUTE_BUDGET (minutes, 0 for none) ends a run after its pass under way with its wires
# kept, for make route-resume to go on from
export PRE_DETAIL_ROUTE_TCL = $(flow_scripts)/drt_pre.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export ROUTE_ANTENNA_ROUNDS = 3
export DRT_WORKER_SIZE = 14
export ROUTE_BUDGET ?= 0

# final report
export PRE_FINAL_REPORT_TCL = $(flow_scripts)/final_pre.tcl
