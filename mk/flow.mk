# Physical flow of the ltl_port partition (OpenROAD-flow-scripts with the hooks in flow/ltl_port)

FLOW_HOME ?= /opt/orfs/flow
PORT_CONFIG := $(CURDIR)/flow/ltl_port/config.mk
PORT_BUILD := $(CURDIR)/build/ltl_port

# Eight threads, fixed, so that runs repeat. The platform sets DONT_USE_CELLS itself,
# so the list goes on the command line: DFFHQx4 has no scan twin, and SLVT cells are
# taken only by the clock tree, which names its buffers.
PORT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL
# $(1): databases, $(2): logs, reports and scratch. The flow's own makefile makes
# some files as side effects, so it runs one job at a time even under make -j.
port_orfs = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(PORT_CONFIG) \
    NUM_CORES=8 DONT_USE_CELLS='$(PORT_DONT_USE)' WORK_HOME=$(2) \
    RESULTS_DIR=$(1) LOG_DIR=$(2)/logs REPORTS_DIR=$(2)/reports OBJECTS_DIR=$(2)/objects

PORT_RESULTS := $(PORT_BUILD)/results
CI_RESULTS := $(PORT_BUILD)/ci

# Stages rerun when the content of their inputs changes, not their dates, so that a
# fresh checkout over a kept build folder does not start again. The RTL's sum is kept
# beside the netlist, and while it matches, the flow is told that the netlist is up to
# date. PORT_KEEP_SYNTHESIS=1 finishes a run on the netlist that it has, however the
# RTL has moved since.
content_sum = $(shell cat $(1) | sha1sum | cut -c1-40)
stored_sum = $(shell cat $(1) 2>/dev/null)
PORT_RTL_SUM := $(call content_sum,$(addprefix $(CURDIR)/,$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/ltl_port.json)))
port_rtl_kept = $(or $(filter 1,$(PORT_KEEP_SYNTHESIS)),$(filter $(PORT_RTL_SUM),$(call stored_sum,$(PORT_RESULTS)/rtl.sha1)))
port_keep = $(if $(port_rtl_kept),-o $(PORT_RESULTS)/1_2_yosys.v -o $(PORT_RESULTS)/1_2_yosys.sdc)
port_run = $(call port_orfs,$(PORT_RESULTS),$(PORT_BUILD)) $(port_keep)
ci_run = $(call port_orfs,$(CI_RESULTS),$(CI_RESULTS))

.PHONY: port-synth port-place port-cts port-grt port-route port-final port-views port-picture \
    ci-flow ci-check-fails check-floorplan check-floorplan-fails

# The stage hooks and settings are not among the flow's own dependencies. A stamp
# holds the sum of its stage's files, and a change of content clears the results of
# that stage and of every later one, so the next run starts again there.
PORT_STAGE_FILES := $(addprefix flow/ltl_port/,config.mk pins.tcl pdn.tcl floorplan_post.tcl repair_place.tcl) \
    flow/common/scan_swap.tcl flow/common/scan_stitch.tcl constraints/ltl_port_flow.sdc constraints/ltl_port_func.sdc
PORT_CTS_FILES := $(addprefix flow/ltl_port/,cts.mk clock_tree.tcl repair_cts.tcl)
PORT_ROUTE_FILES := $(addprefix flow/ltl_port/,route.mk)
stamp_due = $(if $(filter $(call content_sum,$(2)),$(call stored_sum,$(1))),,FORCE)

$(PORT_RESULTS)/flow.stamp: $(call stamp_due,$(PORT_RESULTS)/flow.stamp,$(PORT_STAGE_FILES))
	rm -rf $(@D)
	mkdir -p $(@D)
	cat $(PORT_STAGE_FILES) | sha1sum | cut -c1-40 > $@

$(CI_RESULTS)/flow.stamp: $(call stamp_due,$(CI_RESULTS)/flow.stamp,$(PORT_STAGE_FILES))
	rm -rf $(@D)
	mkdir -p $(@D)
	cat $(PORT_STAGE_FILES) | sha1sum | cut -c1-40 > $@

$(PORT_RESULTS)/cts.stamp: $(call stamp_due,$(PORT_RESULTS)/cts.stamp,$(PORT_CTS_FILES)) $(PORT_RESULTS)/flow.stamp
	rm -f $(PORT_RESULTS)/[456]_*
	cat $(PORT_CTS_FILES) | sha1sum | cut -c1-40 > $@

$(PORT_RESULTS)/route.stamp: $(call stamp_due,$(PORT_RESULTS)/route.stamp,$(PORT_ROUTE_FILES)) $(PORT_RESULTS)/cts.stamp
	rm -f $(PORT_RESULTS)/[56]_*
	cat $(PORT_ROUTE_FILES) | sha1sum | cut -c1-40 > $@

.PHONY: FORCE
FORCE:

# Stage figures: timing per clock at SS and FF, the tree, cells and shares. Each is
# written again only when its database changes.
PORT_REPORTS := $(PORT_BUILD)/reports
$(PORT_REPORTS)/%_summary.txt: $(PORT_RESULTS)/%.odb
	$(port_run) run RUN_SCRIPT=$(CURDIR)/flow/ltl_port/report_stage.tcl \
	    RUN_LOG_NAME_STEM=report_$* REPORT_STAGE=$*

# synthesis with its cell count; synth_stat.txt keeps the first one
port-synth: $(PORT_RESULTS)/flow.stamp
	$(port_run) synth
	echo $(PORT_RTL_SUM) > $(PORT_RESULTS)/rtl.sha1
	$(port_run) run RUN_SCRIPT=$(CURDIR)/flow/ltl_port/synth_stat.tcl \
	    RUN_LOG_NAME_STEM=synth_stat
	cp -n $(PORT_RESULTS)/synth_stat.txt $(PORT_BUILD)/synth_stat.txt
	cp $(PORT_RESULTS)/synth_stat.txt $(PORT_BUILD)/synth_stat_latest.txt

# synthesis through detailed placement
port-place: port-synth
	$(port_run) place
	$(MAKE) --no-print-directory $(PORT_REPORTS)/3_place_summary.txt
	cp $(PORT_RESULTS)/scan_chains.txt $(PORT_BUILD)/scan_chains.txt

# clock tree, with setup and hold repair against the built tree
port-cts: port-place $(PORT_RESULTS)/cts.stamp
	$(port_run) cts
	$(MAKE) --no-print-directory $(PORT_REPORTS)/4_cts_summary.txt

# global route, judged before detailed routing
port-grt: port-cts $(PORT_RESULTS)/route.stamp
	$(port_run) $(PORT_RESULTS)/5_1_grt.odb
	$(MAKE) --no-print-directory $(PORT_REPORTS)/5_1_grt_summary.txt
	grep -h -A 11 "Final congestion report" $(PORT_BUILD)/logs/5_1_grt.log | tail -n 12

# detailed route and fill cells
port-route: port-grt
	$(port_run) route
	$(MAKE) --no-print-directory $(PORT_REPORTS)/5_route_summary.txt

# final database, netlist and GDS, then the ECO on it and the final report and GDS
# again. The ECO runs again whenever a stage before it or its own script changes.
PORT_ECO_FILES := flow/ltl_port/eco.tcl flow/ltl_port/eco_apply.tcl flow/common/slew_pins.tcl \
    $(wildcard $(PORT_RESULTS)/flow.stamp $(PORT_RESULTS)/cts.stamp $(PORT_RESULTS)/route.stamp)
port-final: port-route
	$(port_run) finish
	$(MAKE) --no-print-directory $(PORT_RESULTS)/eco.stamp
	$(MAKE) --no-print-directory $(PORT_REPORTS)/6_final_summary.txt

$(PORT_RESULTS)/eco.stamp: $(call stamp_due,$(PORT_RESULTS)/eco.stamp,$(PORT_ECO_FILES))
	$(port_run) run RUN_SCRIPT=$(CURDIR)/flow/ltl_port/eco.tcl RUN_LOG_NAME_STEM=eco
	$(port_run) run RUN_SCRIPT=$(CURDIR)/flow/ltl_port/eco_apply.tcl RUN_LOG_NAME_STEM=eco_apply
	$(port_run) do-6_report do-gds
	cat $(PORT_ECO_FILES) | sha1sum | cut -c1-40 > $@

# Hand-off views under build/ltl_port/views: GDS, abstract LEF, netlist, both modes'
# SDC, and SPEF and Liberty per corner, each corner in an openroad session of its own.
# They are written from the final database as it stands, without the flow's own
# checks of its sources, so that an RTL edit after the run does not restart it.
PORT_VIEWS := $(PORT_BUILD)/views
port-views:
	@test -f $(PORT_RESULTS)/6_final.gds || { echo "port-views: no final database, run make port-final"; exit 1; }
	rm -rf $(PORT_VIEWS)
	mkdir -p $(PORT_VIEWS)
	grep -v -e '^set_driving_cell' -e '^set_input_delay' -e '^set_output_delay' \
	    constraints/ltl_port_func.sdc > $(PORT_VIEWS)/timing_model.sdc
	for corner in lef slow fast typ; do \
	    $(port_run) run RUN_SCRIPT=$(CURDIR)/flow/ltl_port/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	        VIEW_CORNER=$$corner PORT_VIEWS=$(PORT_VIEWS) \
	        VIEW_SDC=$(PORT_VIEWS)/timing_model.sdc || exit 1; \
	done
	cp $(PORT_RESULTS)/6_final.gds $(PORT_VIEWS)/ltl_port.gds
	cp $(PORT_RESULTS)/6_final.v $(PORT_VIEWS)/ltl_port.v
	cp constraints/ltl_port_func.sdc constraints/ltl_port_shift.sdc $(PORT_VIEWS)/
	cd $(PORT_VIEWS) && sha1sum * > manifest.sha1

# Picture of the routed partition for the run records (klayout, headless)
port-picture:
	@test -f $(PORT_RESULTS)/6_final.gds || { echo "port-picture: no final database, run make port-final"; exit 1; }
	klayout -zz -rd gds=$(PORT_RESULTS)/6_final.gds -rd image=runs/ltl_port/layout.png \
	    -r flow/ltl_port/picture.py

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
