# Physical flow of the ltl_port partition (OpenROAD-flow-scripts with the hooks in flow/ltl_port)

FLOW_HOME ?= /opt/orfs/flow
PORT_CONFIG := $(CURDIR)/flow/ltl_port/config.mk
PORT_BUILD := $(CURDIR)/build/ltl_port

# Eight threads, fixed, so that runs repeat. The platform sets DONT_USE_CELLS itself,
# so the list goes on the command line: DFFHQx4 has no scan twin.
PORT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# $(1): databases, $(2): logs, reports and scratch
port_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PORT_CONFIG) \
    NUM_CORES=8 DONT_USE_CELLS='$(PORT_DONT_USE)' WORK_HOME=$(2) \
    RESULTS_DIR=$(1) LOG_DIR=$(2)/logs REPORTS_DIR=$(2)/reports OBJECTS_DIR=$(2)/objects

PORT_RESULTS := $(PORT_BUILD)/results
CI_RESULTS := $(PORT_BUILD)/ci
port_run = $(call port_orfs,$(PORT_RESULTS),$(PORT_BUILD))
ci_run = $(call port_orfs,$(CI_RESULTS),$(CI_RESULTS))

.PHONY: port-synth port-place ci-flow ci-check-fails check-floorplan check-floorplan-fails

# The stage hooks and settings are not among the flow's own dependencies, so a change
# to one of them clears its results and the next run starts again from synthesis.
PORT_STAGE_FILES := $(addprefix flow/ltl_port/,config.mk pins.tcl pdn.tcl scan_swap.tcl scan_stitch.tcl \
    repair_place.tcl)
%/flow.stamp: $(PORT_STAGE_FILES)
	rm -rf $(@D)
	mkdir -p $(@D)
	touch $@

# synthesis with its cell count; synth_stat.txt keeps the first one
port-synth: $(PORT_RESULTS)/flow.stamp
	$(port_run) synth
	$(port_run) run RUN_SCRIPT=$(CURDIR)/flow/ltl_port/synth_stat.tcl \
	    RUN_LOG_NAME_STEM=synth_stat
	cp -n $(PORT_RESULTS)/synth_stat.txt $(PORT_BUILD)/synth_stat.txt
	cp $(PORT_RESULTS)/synth_stat.txt $(PORT_BUILD)/synth_stat_latest.txt

# synthesis through detailed placement, then setup at SS per clock
port-place: port-synth
	$(port_run) place
	$(port_run) run RUN_SCRIPT=$(CURDIR)/flow/ltl_port/report_place.tcl \
	    RUN_LOG_NAME_STEM=place_timing
	cp $(PORT_RESULTS)/scan_chains.txt $(PORT_BUILD)/scan_chains.txt

# What CI runs: synthesis through global placement, then the flow's own checks
ci-flow: $(CI_RESULTS)/flow.stamp
	$(ci_run) $(CI_RESULTS)/3_3_place_gp.odb
	$(ci_run) run RUN_SCRIPT=$(CURDIR)/flow/ltl_port/ci_check.tcl \
	    RUN_LOG_NAME_STEM=ci_check_func CI_MODE=func
	$(ci_run) run RUN_SCRIPT=$(CURDIR)/flow/ltl_port/ci_check.tcl \
	    RUN_LOG_NAME_STEM=ci_check_shift CI_MODE=shift

# The CI gate must fail on a name that matches nothing, an unconstrained output and a
# cut supply pin.
ci-check-fails:
	{ cat constraints/ltl_port_func.sdc; echo 'set_load 8 [get_ports no_such_port]'; \
	  echo 'unset_output_delay -clock core_clk [get_ports link_up]'; } > $(CI_RESULTS)/bad_func.sdc
	if $(ci_run) run RUN_SCRIPT=$(CURDIR)/flow/ltl_port/ci_check.tcl RUN_LOG_NAME_STEM=ci_check_bad_sdc \
	    CI_MODE=func CI_SDC=$(CI_RESULTS)/bad_func.sdc; then \
	    echo "ci-check-fails: the bad constraints were not rejected"; exit 1; fi
	grep -q "FAIL func: .*no_such_port" $(CI_RESULTS)/logs/ci_check_bad_sdc.log
	grep -q "FAIL func: output link_up is unconstrained" $(CI_RESULTS)/logs/ci_check_bad_sdc.log
	$(ci_run) run RUN_SCRIPT=$(CURDIR)/flow/ltl_port/bad_input.tcl RUN_LOG_NAME_STEM=cut_supply \
	    BAD_INPUT=supply BAD_SOURCE=$(CI_RESULTS)/3_3_place_gp.odb BAD_ODB=$(CI_RESULTS)/cut_supply.odb
	if $(ci_run) run RUN_SCRIPT=$(CURDIR)/flow/ltl_port/ci_check.tcl RUN_LOG_NAME_STEM=ci_check_cut_supply \
	    CI_MODE=func CI_ODB=$(CI_RESULTS)/cut_supply.odb; then \
	    echo "ci-check-fails: the cut supply was not rejected"; exit 1; fi
	grep -q "FAIL .*/VDD is not on VDD" $(CI_RESULTS)/logs/ci_check_cut_supply.log
	@echo "ci-check-fails: every bad input rejected"

# Floorplan and scan targets on a placed database (the CI one unless CHECK_ODB is given)
CHECK_ODB ?= $(CI_RESULTS)/3_3_place_gp.odb
check-floorplan:
	$(ci_run) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(CHECK_ODB)

# The check must fail on a wrong routing layer and on a pin moved to the wrong edge.
check-floorplan-fails:
	if $(ci_run) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan_layer CHECK_ODB=$(CHECK_ODB) MAX_ROUTING_LAYER=M7; then \
	    echo "check-floorplan-fails: M7 was not rejected"; exit 1; fi
	grep -q "FAIL routing_layer" $(CI_RESULTS)/logs/check_floorplan_layer.log
	$(ci_run) run RUN_SCRIPT=$(CURDIR)/flow/ltl_port/bad_input.tcl RUN_LOG_NAME_STEM=move_pin \
	    BAD_INPUT=pin BAD_SOURCE=$(CHECK_ODB) BAD_ODB=$(CI_RESULTS)/moved_pin.odb
	if $(ci_run) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_pin \
	    CHECK_ODB=$(CI_RESULTS)/moved_pin.odb CHECK_CHAINS=$(dir $(CHECK_ODB))scan_chains.txt; then \
	    echo "check-floorplan-fails: the moved pin was not rejected"; exit 1; fi
	grep -q "FAIL pin_sides.*scan_en on north" $(CI_RESULTS)/logs/check_floorplan_pin.log
	@echo "check-floorplan-fails: both bad inputs rejected"
