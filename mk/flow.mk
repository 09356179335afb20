FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
FLOW_CORES := 8
# detailed routing: 14 threads, one core left for the shell; with workers of 7 gcells its memory (45 GB at
# its peak in run route-8) hardly depended on the threads, and with 14 gcells it is about a third lower
ROUTE_CORES := 14
FLOW_RTL ?= $(sort $(wildcard rtl/*.v))

# DFFHQx4 has no scan twin; the platform sets this list, so only make's command line can extend it
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

flow_work := $(abspath build/flow)
flow_results := $(flow_work)/results/asap7/kochab_pwc/$(FLOW_VARIANT)
flow_make = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(flow_work) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  VERILOG_FILES='$(abspath $(FLOW_RTL))' TMPDIR=/tmp

.PHONY: ir-estimate marker-map kit check-kit test-check-kit synth floorplan global-place place cts grt route route-resume finish eco mend eco-scan-out route-image eco-resumed eco-repaired eco-stage-repaired place-timing clock-arrivals bump-sources check-floorplan test-check-floorplan check-final test-check-final test-eco-mend flow-clean

kit: build/kit/asap7/kit.stamp

build/kit/asap7/kit.stamp: flow/kit_setup.sh flow/check_kit.sh
	sh flow/kit_setup.sh build/kit
	touch $@

# the kit, the flow's settings, the RTL and models, and every netlist, DEF and LEF written so far, the
# hand-off views included
check-kit: kit
	sh flow/check_kit.sh build/kit/asap7 flow $(FLOW_RTL) model \
	  $(wildcard $(flow_work)/results build/scanshift $(VIEWS_DIR))

# each broken input must fail on its own name, which a missing file or an empty search cannot show; the
# last case is a hand-off netlist, found only if check-kit searches the views
kit_case := build/check_kit_case

test-check-kit: kit
	rm -rf $(kit_case)
	mkdir -p $(kit_case)/views
	for case in tests/cases/kit_withdrawn.lef tests/cases/kit_withdrawn.v tests/cases/kit_withdrawn.def; do \
	  ! sh flow/check_kit.sh $$case 2> $(kit_case)/direct.log || exit 1; \
	  grep -q "^check_kit: $$case names fakeram7_256x256" $(kit_case)/direct.log || exit 1; \
	done
	cp tests/cases/kit_withdrawn.v $(kit_case)/views/kochab_pwc.v
	! $(MAKE) --no-print-directory check-kit VIEWS_DIR=$(kit_case)/views 2> $(kit_case)/views.log
	grep -q "^check_kit: $(kit_case)/views/kochab_pwc.v names fakeram7_256x256" $(kit_case)/views.log

synth: kit
	$(flow_make) synth
	sh flow/check_kit.sh $(flow_results)/1_2_yosys.v

floorplan: synth
	$(flow_make) floorplan

global-place: floorplan
	$(flow_make) 3_3_place_gp

place: global-place
	$(flow_make) place

cts: place
	$(flow_make) cts

grt: cts
	$(flow_make) grt

route: grt
	$(flow_make) route NUM_CORES=$(ROUTE_CORES)

# detailed routing resumed pass by pass (route_resume.tcl) from a database that the route stage wrote when
# its budget (ROUTE_BUDGET) ran out or its stop file was found: it goes on with the router's schedule at pass
# ROUTE_RESUME_START, one after the last pass that the stage's log lists (FLW-0920); no pass starts after
# ROUTE_RESUME_BUDGET minutes (0: no budget), and the result is written beside the stage's own database, as
# 5_2_route_resumed.odb
ROUTE_RESUME_ODB ?= $(flow_results)/5_2_route.odb
ROUTE_RESUME_START ?= 1
ROUTE_RESUME_BUDGET ?= 0
# pins that a restart reported without an access point (DRT-1231), whose nets are routed anew; on make's
# command line each $ in a name is written $$
ROUTE_RESUME_UNROUTE ?=

route-resume:
	@test -f $(ROUTE_RESUME_ODB) || { echo "route-resume: no database $(ROUTE_RESUME_ODB)" >&2; exit 1; }
	ROUTE_RESUME_ODB=$(abspath $(ROUTE_RESUME_ODB)) ROUTE_RESUME_OUT=$(flow_results)/5_2_route_resumed \
	  ROUTE_RESUME_BUDGET=$(ROUTE_RESUME_BUDGET) ROUTE_RESUME_START=$(ROUTE_RESUME_START) \
	  ROUTE_RESUME_UNROUTE='$(ROUTE_RESUME_UNROUTE)' \
	  $(flow_make) run NUM_CORES=$(ROUTE_CORES) \
	  RUN_SCRIPT=$(abspath flow/scripts/route_resume.tcl) RUN_LOG_NAME_STEM=5_2_route_resume

finish: route
	$(flow_make) finish

place-timing: place
	for mode in func shift; do \
	  SIGNOFF_MODE=$$mode FLOW_SDC=$(abspath flow/constraints/kochab_pwc_$$mode.sdc) \
	    $(flow_make) run RUN_SCRIPT=$(abspath flow/scripts/report_place.tcl) RUN_LOG_NAME_STEM=place_timing_$$mode || exit 1; \
	done

# clock arrivals on the tree's database at both corners, and their summary
clock-arrivals: cts
	ARRIVALS_ODB=$(flow_results)/4_cts.odb ARRIVALS_OUT=$(flow_results)/clock_arrivals \
	  FLOW_SDC=$(abspath flow/constraints/kochab_pwc_func.sdc) \
	  $(flow_make) run RUN_SCRIPT=$(abspath flow/scripts/clock_arrivals.tcl) RUN_LOG_NAME_STEM=clock_arrivals
	$(PYTHON_EXE) flow/scripts/clock_arrivals.py $(flow_results)/clock_arrivals.slow

bump-sources: floorplan
	echo 'read_db $(flow_results)/2_floorplan.odb; source flow/scripts/bump_sources.tcl' > $(flow_results)/bump_sources.tcl
	BUMP_SOURCES=$(flow_results)/bump_sources.toml openroad -no_init -exit $(flow_results)/bump_sources.tcl

check-floorplan: place
	FLOW_RESULTS=$(flow_results) openroad -no_init -exit flow/check_floorplan.tcl

# each broken copy must fail, the SLVT one on its own line
floorplan_case := build/check_floorplan_case

test-check-floorplan: place
	mkdir -p $(floorplan_case)
	! FLOW_RESULTS=$(flow_results) FLOW_CHECK_DAMAGE=tests/cases/floorplan_bad.tcl openroad -no_init -exit flow/check_floorplan.tcl
	! FLOW_RESULTS=$(flow_results) FLOW_CHECK_DAMAGE=tests/cases/slvt_bad.tcl openroad -no_init -exit flow/check_floorplan.tcl \
	  > $(floorplan_case)/slvt.log
	grep -q '^FAIL SLVT' $(floorplan_case)/slvt.log

# the same targets on the database that sign-off judges and the views come from, the SLVT cap among them
check-final:
	@test -f $(VIEWS_ODB) || { echo "check-final: no final database $(VIEWS_ODB), which make mend writes" >&2; exit 1; }
	FLOW_RESULTS=$(flow_results) FLOW_CHECK_ODB=$(abspath $(VIEWS_ODB)) FLOW_CHECK_STAGE=final \
	  openroad -no_init -exit flow/check_floorplan.tcl

test-check-final:
	@test -f $(VIEWS_ODB) || { echo "test-check-final: no final database $(VIEWS_ODB), which make mend writes" >&2; exit 1; }
	mkdir -p $(floorplan_case)
	! FLOW_RESULTS=$(flow_results) FLOW_CHECK_ODB=$(abspath $(VIEWS_ODB)) FLOW_CHECK_STAGE=final \
	  FLOW_CHECK_DAMAGE=tests/cases/slvt_bad.tcl openroad -no_init -exit flow/check_floorplan.tcl > $(floorplan_case)/final.log
	grep -q '^FAIL SLVT' $(floorplan_case)/final.log

# the mend round's hold trim and merge, clock repeater and slew split on the placed database (tests/eco_mend_*.tcl),
# and a broken copy of each, which must fail on its own check
mend_case := build/eco_mend_case

test-eco-mend: place
	mkdir -p $(mend_case)
	MEND_SCRIPTS=$(abspath flow/scripts) $(flow_make) run RUN_SCRIPT=$(abspath tests/eco_mend_trim.tcl) \
	  RUN_LOG_NAME_STEM=eco_mend_trim > $(mend_case)/good.log 2>&1 || { tail -n 20 $(mend_case)/good.log; exit 1; }
	grep -q '^PASS eco_mend_trim' $(mend_case)/good.log
	! MEND_SCRIPTS=$(abspath flow/scripts) MEND_CASE=$(abspath tests/cases/mend_trim_bad.tcl) $(flow_make) run \
	  RUN_SCRIPT=$(abspath tests/eco_mend_trim.tcl) RUN_LOG_NAME_STEM=eco_mend_trim_bad > $(mend_case)/bad.log 2>&1
	grep -q '^FAIL eco_mend_trim: with a margin of .* the buffer is not put back' $(mend_case)/bad.log
	MEND_SCRIPTS=$(abspath flow/scripts) $(flow_make) run RUN_SCRIPT=$(abspath tests/eco_mend_repeat.tcl) \
	  RUN_LOG_NAME_STEM=eco_mend_repeat > $(mend_case)/repeat_good.log 2>&1 || { tail -n 20 $(mend_case)/repeat_good.log; exit 1; }
	grep -q '^PASS eco_mend_repeat' $(mend_case)/repeat_good.log
	! MEND_SCRIPTS=$(abspath flow/scripts) MEND_CASE=$(abspath tests/cases/mend_repeat_bad.tcl) $(flow_make) run \
	  RUN_SCRIPT=$(abspath tests/eco_mend_repeat.tcl) RUN_LOG_NAME_STEM=eco_mend_repeat_bad > $(mend_case)/repeat_bad.log 2>&1
	grep -q "^FAIL eco_mend_repeat: the repeater's input is set to" $(mend_case)/repeat_bad.log
	! MEND_SCRIPTS=$(abspath flow/scripts) MEND_CASE=$(abspath tests/cases/mend_wire_bad.tcl) $(flow_make) run \
	  RUN_SCRIPT=$(abspath tests/eco_mend_repeat.tcl) RUN_LOG_NAME_STEM=eco_mend_wire_bad > $(mend_case)/wire_bad.log 2>&1
	grep -q "^FAIL eco_mend_repeat: the registers behind the repeater read" $(mend_case)/wire_bad.log
	MEND_SCRIPTS=$(abspath flow/scripts) $(flow_make) run RUN_SCRIPT=$(abspath tests/eco_mend_split.tcl) \
	  RUN_LOG_NAME_STEM=eco_mend_split > $(mend_case)/split_good.log 2>&1 || { tail -n 20 $(mend_case)/split_good.log; exit 1; }
	grep -q '^PASS eco_mend_split' $(mend_case)/split_good.log
	! MEND_SCRIPTS=$(abspath flow/scripts) MEND_CASE=$(abspath tests/cases/mend_split_bad.tcl) $(flow_make) run \
	  RUN_SCRIPT=$(abspath tests/eco_mend_split.tcl) RUN_LOG_NAME_STEM=eco_mend_split_bad > $(mend_case)/split_bad.log 2>&1
	grep -q "^FAIL eco_mend_split: the worst slew is" $(mend_case)/split_bad.log
	MEND_SCRIPTS=$(abspath flow/scripts) $(flow_make) run RUN_SCRIPT=$(abspath tests/eco_mend_merge.tcl) \
	  RUN_LOG_NAME_STEM=eco_mend_merge > $(mend_case)/merge_good.log 2>&1 || { tail -n 20 $(mend_case)/merge_good.log; exit 1; }
	grep -q '^PASS eco_mend_merge' $(mend_case)/merge_good.log
	! MEND_SCRIPTS=$(abspath flow/scripts) MEND_CASE=$(abspath tests/cases/mend_merge_bad.tcl) $(flow_make) run \
	  RUN_SCRIPT=$(abspath tests/eco_mend_merge.tcl) RUN_LOG_NAME_STEM=eco_mend_merge_bad > $(mend_case)/merge_bad.log 2>&1
	grep -q "^FAIL eco_mend_merge: with a setup floor of .* the buffers are not put back" $(mend_case)/merge_bad.log

flow-clean:
	rm -rf $(flow_work)/*/asap7/kochab_pwc/$(FLOW_VARIANT)

# picture of the placed database for the readme
layout-image: place
	mkdir -p build/images
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(flow_results)/3_place.odb IMAGE_PNG=$(abspath build/images/place_full.png) \
	  openroad -gui -no_init -exit flow/scripts/layout_image.tcl < /dev/null
	$(PYTHON_EXE) flow/scripts/halve_png.py build/images/place_full.png build/images/place.png

# picture of the routed database
route-image: finish
	mkdir -p build/images
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(flow_results)/6_final.odb IMAGE_PNG=$(abspath build/images/route_full.png) \
	  openroad -gui -no_init -exit flow/scripts/layout_image.tcl < /dev/null
	$(PYTHON_EXE) flow/scripts/halve_png.py build/images/route_full.png build/images/route.png

# scan output gates on route-4's routed database, whose chains were stitched without them
eco-scan-out: finish
	mkdir -p $(eco_results) $(flow_work)/logs/asap7/kochab_pwc/eco $(flow_work)/reports/asap7/kochab_pwc/eco
	ECO_RESULTS=$(eco_results) ECO_SCRIPTS=$(abspath flow/scripts) $(flow_make) run \
	  RUN_SCRIPT=$(abspath flow/scripts/eco_scan_out.tcl) RUN_LOG_NAME_STEM=6_eco_scan_out
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(flow_work) FLOW_VARIANT=eco \
	  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' TMPDIR=/tmp do-6_report do-gds

# repair round on the routed database, then the final report and GDS of the eco variant; eco-resumed
# starts from the database that route-resume wrote. Its routing goes on with the router's schedule at
# pass ECO_ROUTE_START (that after the resumed run's last), no pass starts after ECO_ROUTE_BUDGET minutes
# (0: none), and antennas are checked only once no marker is left
eco_results := $(flow_work)/results/asap7/kochab_pwc/eco
ECO_ROUTE_BUDGET ?= 0
ECO_ROUTE_START ?= 3
# setup repair in rounds of this many passes, none started after this many minutes
ECO_SETUP_PASSES ?= 300
ECO_REPAIR_MINUTES ?= 60
ECO_REPAIRED ?= 0
# congestion rounds of the global routing of the changed nets, whose overflow the detailed router takes
ECO_GRT_ITERATIONS ?= 20

# $(1) the source database, relative to the base variant's results; $(2) the variant that gets the result;
# $(3) 1 for the mend round
define eco_stage
	mkdir -p $(flow_work)/results/asap7/kochab_pwc/$(2) $(flow_work)/logs/asap7/kochab_pwc/$(2) $(flow_work)/reports/asap7/kochab_pwc/$(2)
	ECO_RESULTS=$(flow_work)/results/asap7/kochab_pwc/$(2) ECO_SOURCE=$(1) ECO_MEND=$(3) ECO_ROUTE_BUDGET=$(ECO_ROUTE_BUDGET) ECO_ROUTE_START=$(ECO_ROUTE_START) \
	  ECO_SETUP_PASSES=$(ECO_SETUP_PASSES) ECO_REPAIR_MINUTES=$(ECO_REPAIR_MINUTES) ECO_REPAIRED=$(ECO_REPAIRED) ECO_GRT_ITERATIONS=$(ECO_GRT_ITERATIONS) \
	  $(flow_make) run \
	  NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) RUN_LOG_NAME_STEM=6_$(2)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(flow_work) FLOW_VARIANT=$(2) \
	  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' TMPDIR=/tmp do-6_report do-gds
endef

eco: route
	$(call eco_stage,5_route.odb,eco,0)

# the mend round (eco_mend.tcl) on the eco round's final database, with its own final report and GDS: the
# database that the views, the final checks and sign-off judge
mend: eco
	$(call eco_stage,../eco/6_final.odb,mend,1)

eco-resumed:
	@test -f $(flow_results)/5_2_route_resumed.odb || { echo "eco-resumed: no $(flow_results)/5_2_route_resumed.odb" >&2; exit 1; }
	$(call eco_stage,5_2_route_resumed.odb,eco,0)

# the router's part of the stage again, from the repaired database that a stopped run wrote
eco-repaired:
	@test -f $(eco_results)/6_0_eco_repaired.odb || { echo "eco-repaired: no $(eco_results)/6_0_eco_repaired.odb" >&2; exit 1; }
	$(MAKE) --no-print-directory eco-stage-repaired ECO_REPAIRED=1

eco-stage-repaired:
	$(call eco_stage,../eco/6_0_eco_repaired.odb,eco,0)

# static drop on the placed database at the sign-off feed points, and its map (full scale 14 mV, 2%)
ir_work := $(flow_work)/ir

ir-estimate: place
	mkdir -p $(ir_work) build/images
	IR_LIBS=$(abspath build/kit/asap7/lib/NLDM) IR_ODB=$(flow_results)/3_place.odb IR_SDC=$(flow_results)/3_place.sdc \
	  IR_SOURCES=$(abspath signoff/kochab_pwc.power.toml) IR_OUT=$(ir_work) \
	  openroad -no_init -threads $(FLOW_CORES) -exit flow/scripts/ir_estimate.tcl 2>&1 | tee $(ir_work)/ir_estimate.log
	$(PYTHON_EXE) flow/scripts/heat_map.py $(ir_work)/VDD.voltage.csv "X location" "Y location" Voltage 351.9 178.0 0.014 build/images/drop_vdd.png 0.7
	$(PYTHON_EXE) flow/scripts/heat_map.py $(ir_work)/VSS.voltage.csv "X location" "Y location" Voltage 351.9 178.0 0.014 build/images/drop_vss.png 0.0

# where the detailed router's markers lie, counted per square micron (full scale 10)
marker-map: route
	mkdir -p build/images
	$(PYTHON_EXE) flow/scripts/route_markers.py $(flow_work)/reports/asap7/kochab_pwc/$(FLOW_VARIANT)/5_route_drc.rpt $(flow_work)/reports/asap7/kochab_pwc/$(FLOW_VARIANT)/5_route_markers.csv
	$(PYTHON_EXE) flow/scripts/heat_map.py $(flow_work)/reports/asap7/kochab_pwc/$(FLOW_VARIANT)/5_route_markers.csv x y count 351.9 178.0 10 build/images/route_markers.png
