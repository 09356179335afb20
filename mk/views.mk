# hand-off views of the final database, which is the mend variant's; views fails when that database is
# missing rather than fall back to another stage

VIEWS_ODB ?= $(flow_work)/results/asap7/kochab_pwc/mend/6_final.odb
VIEWS_GDS ?= $(VIEWS_ODB:.odb=.gds)
VIEWS_DIR ?= build/views
VIEWS_CORES := 2

# ports whose timing the read-back compares with the model's arcs, from each interface and both clocks
VIEWS_PORTS := req_valid req_data[0] rsp_ready mrd_data[0] axil_wdata[0] req_ready rsp_data[0] mreq_addr[6] axil_rdata[0]

views_dir = $(abspath $(VIEWS_DIR))
views_env = VIEWS_SOURCE=$(abspath $(VIEWS_ODB)) VIEWS_OUT=$(views_dir)
views_run = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(flow_work) \
  FLOW_VARIANT=views NUM_CORES=$(VIEWS_CORES) TMPDIR=/tmp run

.PHONY: views views-gds views-check test-views-check

# the models are written from the functional SDC without its input drivers, which write_timing_model
# would count into every arc; each corner has a session of its own, since with both loaded the fast
# model took the slow clock-to-output, and gives a late model and an early one (_early.lib) that a top
# reads as its min library
views: kit
	@test -f $(VIEWS_ODB) || { echo "views: no final database $(VIEWS_ODB), which make mend writes" >&2; exit 1; }
	@test -f $(VIEWS_GDS) || { echo "views: no final GDS $(VIEWS_GDS)" >&2; exit 1; }
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	echo $(abspath $(VIEWS_ODB)) > $(VIEWS_DIR)/source
	cp $(VIEWS_GDS) $(VIEWS_DIR)/kochab_pwc.gds
	$(views_env) $(views_run) RUN_SCRIPT=$(abspath flow/scripts/views_abstract.tcl) RUN_LOG_NAME_STEM=views_abstract

	sed '/^[[:space:]]*set_driving_cell/d' flow/constraints/kochab_pwc_func.sdc > $(VIEWS_DIR)/model_func.sdc
	! grep -q set_driving_cell $(VIEWS_DIR)/model_func.sdc
	for corner in ss ff; do \
	  $(views_env) VIEWS_CORNER=$$corner VIEWS_SDC=$(views_dir)/model_func.sdc VIEWS_PORTS='$(VIEWS_PORTS)' \
	    $(views_run) RUN_SCRIPT=$(abspath flow/scripts/views_corner.tcl) RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

	for mode in func shift; do \
	  $(views_env) VIEWS_MODE=$$mode VIEWS_SDC=$(abspath flow/constraints/kochab_pwc_$$mode.sdc) \
	    $(views_run) RUN_SCRIPT=$(abspath flow/scripts/views_sdc.tcl) RUN_LOG_NAME_STEM=views_sdc_$$mode || exit 1; \
	done

	sh flow/check_kit.sh $(VIEWS_DIR)/kochab_pwc.lef $(VIEWS_DIR)/kochab_pwc.v $(VIEWS_DIR)/kochab_pwc.pg.v $(VIEWS_DIR)/*.lib
	ls -l $(VIEWS_DIR)

# the gds streamed again, as the flow streams it, from a database edited after its own gds was written
# (route-4's, given supply pins); it is written to VIEWS_GDS, the gds that views takes
views_stream := $(flow_work)/results/asap7/kochab_pwc/views

views-gds: kit
	@test -f $(VIEWS_ODB) || { echo "views-gds: no database $(VIEWS_ODB)" >&2; exit 1; }
	rm -f $(views_stream)/6_final.def $(views_stream)/6_1_merged.gds $(views_stream)/6_final.gds
	mkdir -p $(views_stream)
	$(views_env) $(views_run) RUN_SCRIPT=$(abspath flow/scripts/views_stream.tcl) RUN_LOG_NAME_STEM=views_stream
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(flow_work) FLOW_VARIANT=views \
	  TMPDIR=/tmp do-gds
	cp $(views_stream)/6_final.gds $(VIEWS_GDS)

views-check:
	bash tests/views_check.sh $(VIEWS_DIR) build/views_check

# a damaged copy must fail in each of its three read-backs: a LEF pin renamed, a netlist port lost, and
# 50 ps added to an output's figure that agreed with its model on the views of run views-1
views_case := build/views_case

test-views-check:
	rm -rf $(views_case)
	mkdir -p $(views_case)/views
	ln -s $(abspath $(wildcard $(VIEWS_DIR)/*)) $(views_case)/views/
	bash tests/cases/views_bad.sh $(VIEWS_DIR) $(views_case)/views
	! bash tests/views_check.sh $(views_case)/views $(views_case)/check > $(views_case)/check.log
	grep -q '^FAIL pin req_valid_renamed has no label in the GDS' $(views_case)/check.log
	grep -q '^FAIL .*kochab_pwc.v: 1 RTL port bits missing: req_valid$$' $(views_case)/check.log
	grep -q '^FAIL rsp_data\[0\] max arrival' $(views_case)/check.log

# how far aclk's edges may stand from clk's at the pins, at SS and FF, from the final database with the
# parasitics of a sign-off run (CLOCK_OFFSET_SIGNOFF, its out folder)
CLOCK_OFFSET_SIGNOFF ?= build/signoff/kochab_pwc

.PHONY: clock-offset

clock-offset:
	for corner in ss ff; do \
	  spef=$(abspath $(CLOCK_OFFSET_SIGNOFF))/parasitics/$$(echo $$corner | tr a-z A-Z).spef; \
	  test -f $$spef || { echo "clock-offset: no $$spef" >&2; exit 1; }; \
	  CLOCK_OFFSET_CORNER=$$corner CLOCK_OFFSET_ODB=$(abspath $(VIEWS_ODB)) CLOCK_OFFSET_SPEF=$$spef \
	    CLOCK_OFFSET_SDC=$(abspath flow/constraints/kochab_pwc_func.sdc) \
	    $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(flow_work) \
	    FLOW_VARIANT=views NUM_CORES=1 TMPDIR=/tmp run RUN_SCRIPT=$(abspath flow/scripts/clock_offset.tcl) \
	    RUN_LOG_NAME_STEM=clock_offset_$$corner || exit 1; \
	done
