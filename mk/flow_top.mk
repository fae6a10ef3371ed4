# Physical flow of the top ltl_top (OpenROAD-flow-scripts with the hooks in flow/ltl_top)

FLOW_HOME ?= /opt/orfs/flow
TOP_CONFIG := $(CURDIR)/flow/ltl_top/config.mk
TOP_BUILD ?= $(CURDIR)/build/ltl_top

# Eight threads, fixed, since the placer and the repairs give different results at
# other counts (placement read -23.2 ps at ten threads and -50.1 ps at eight from the
# same scripts). The platform sets DONT_USE_CELLS itself, so the list goes on the
# command line: DFFHQx4 has no scan twin.
override TOP_THREADS := 8
# The detailed router alone runs at twelve, also fixed: it took 112 minutes of the
# seventh route at eight, and with the partition built first the machine has no
# other long run beside it. Set in the router's sessions (detail_route_pre.tcl after
# its repair, eco_route.tcl), so that placement and every repair keep eight.
override TOP_ROUTE_THREADS := 12
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL
top_orfs = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
    NUM_CORES=$(TOP_THREADS) TOP_ROUTE_THREADS=$(TOP_ROUTE_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)' WORK_HOME=$(TOP_BUILD) \
    RESULTS_DIR=$(TOP_BUILD)/results LOG_DIR=$(TOP_BUILD)/logs \
    REPORTS_DIR=$(TOP_BUILD)/reports OBJECTS_DIR=$(TOP_BUILD)/objects PORT_VIEWS=$(TOP_PORT_VIEWS)

# Partition views. The partition's own hand-off views win once they exist; until then
# a stand-in is written from its newest database.
STANDIN_VIEWS := $(TOP_BUILD)/port_views
HANDOFF_VIEWS := $(CURDIR)/build/ltl_port/views
TOP_PORT_VIEWS ?= $(if $(wildcard $(HANDOFF_VIEWS)/manifest.sha1),$(HANDOFF_VIEWS),$(STANDIN_VIEWS))
PORT_STAGES := 6_final 5_route 5_1_grt 4_cts 3_place 3_3_place_gp 2_floorplan
PORT_DB ?= $(firstword $(foreach stage,$(PORT_STAGES),$(wildcard $(CURDIR)/build/ltl_port/results/$(stage).odb)))

.PHONY: top-port-views top-synth top-floorplan top-place top-report top-groute top-cts top-grt \
    top-route top-final top-eco top-views

# Stage stamps by content, as in the partition's flow (content_sum and stamp_due are
# defined there). A change to the partition's abstract restarts the top at its
# floorplan, and one to its timing views at the clock tree, which balances against
# the partition's own insertion.
TOP_RESULTS := $(TOP_BUILD)/results
TOP_STAGE_FILES := $(addprefix flow/ltl_top/,config.mk outline.tcl floorplan.tcl plan.tcl pdn.tcl \
    feed_points.tcl global_place.tcl port_buffers.tcl fastroute.tcl set_rc.tcl synth_blackbox.tcl) \
    flow/common/scan_swap.tcl flow/common/scan_stitch.tcl flow/ltl_port/repair_place.tcl constraints/ltl_top_flow.sdc constraints/ltl_top_func.sdc \
    $(wildcard $(TOP_PORT_VIEWS)/ltl_port.lef)
TOP_CTS_FILES := $(addprefix flow/ltl_top/,cts.mk clock_tree.tcl clock_branches.tcl repair_cts.tcl) \
    flow/common/skew_schedule.tsv $(wildcard $(TOP_PORT_VIEWS)/ltl_port_*.lib)
TOP_ROUTE_FILES := flow/ltl_top/route.mk flow/ltl_top/global_route.tcl flow/ltl_top/global_route_post.tcl \
    flow/ltl_top/clock_rebalance.tcl flow/ltl_top/clock_bias.tsv flow/ltl_top/detail_route_pre.tcl \
    flow/ltl_top/partition_class.tcl
TOP_RTL_SUM := $(call content_sum,$(addprefix $(CURDIR)/,$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/ltl_top.json)))
top_keep = $(if $(or $(filter 1,$(TOP_KEEP_SYNTHESIS)),$(filter $(TOP_RTL_SUM),$(call stored_sum,$(TOP_RESULTS)/rtl.sha1))),-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc)
# The flow would restart at synthesis whenever the partition's views are written
# again; the stamps above decide that by content instead.
top_views_kept = $(foreach view,$(wildcard $(TOP_PORT_VIEWS)/ltl_port.lef $(TOP_PORT_VIEWS)/ltl_port_*.lib),-o $(view))
top_run = $(top_orfs) $(top_keep) $(top_views_kept)

$(TOP_RESULTS)/flow.stamp: $(call stamp_due,$(TOP_RESULTS)/flow.stamp,$(TOP_STAGE_FILES))
	rm -f $(TOP_RESULTS)/[23456]_* $(TOP_RESULTS)/1_synth.*
	mkdir -p $(@D)
	cat $(TOP_STAGE_FILES) | sha1sum | cut -c1-40 > $@

$(TOP_RESULTS)/cts.stamp: $(call stamp_due,$(TOP_RESULTS)/cts.stamp,$(TOP_CTS_FILES)) $(TOP_RESULTS)/flow.stamp
	rm -f $(TOP_RESULTS)/[456]_*
	cat $(TOP_CTS_FILES) | sha1sum | cut -c1-40 > $@

$(TOP_RESULTS)/route.stamp: $(call stamp_due,$(TOP_RESULTS)/route.stamp,$(TOP_ROUTE_FILES)) $(TOP_RESULTS)/cts.stamp
	rm -f $(TOP_RESULTS)/[56]_*
	cat $(TOP_ROUTE_FILES) | sha1sum | cut -c1-40 > $@

top-port-views:
	@test -n "$(PORT_DB)" || { echo "top-port-views: no ltl_port database under build/ltl_port/results"; exit 1; }
	mkdir -p $(STANDIN_VIEWS)
	for corner in lef slow fast typ; do \
	    $(top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/ltl_top/port_views.tcl \
	        RUN_LOG_NAME_STEM=port_views_$$corner VIEW_CORNER=$$corner \
	        PORT_DB=$(PORT_DB) PORT_VIEWS=$(STANDIN_VIEWS) || exit 1; \
	done
	echo "$(PORT_DB)" > $(STANDIN_VIEWS)/source.txt

$(STANDIN_VIEWS)/ltl_port.lef:
	@echo "no ltl_port abstract at $@: run make top-port-views or give TOP_PORT_VIEWS"; exit 1

# Synthesis with the partition as a black box, on its own so that CI's early check
# can read the netlist without any partition view.
top-synth:
	$(top_run) $(TOP_BUILD)/results/1_2_yosys.v
	echo $(TOP_RTL_SUM) > $(TOP_RESULTS)/rtl.sha1
	mkdir -p $(TOP_BUILD)/synth
	cp $(TOP_BUILD)/results/1_2_yosys.v $(TOP_BUILD)/synth/1_synth.v
	cp $(TOP_BUILD)/results/1_2_yosys.sdc $(TOP_BUILD)/synth/1_synth.sdc

top-floorplan: top-synth $(TOP_PORT_VIEWS)/ltl_port.lef $(TOP_RESULTS)/flow.stamp
	$(top_run) floorplan

# floorplan, macros, pins and grid, then global and detailed placement
top-place: top-floorplan
	$(top_run) place
	$(MAKE) --no-print-directory top-report

# setup at SS per clock, and a picture of the placed top
top-report:
	$(top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/ltl_top/report_place.tcl \
	    RUN_LOG_NAME_STEM=place_report
	cp $(TOP_BUILD)/reports/place_timing.txt $(TOP_BUILD)/place_timing.txt

# global route of the placed top, for the overflow before the clock tree
top-groute:
	$(top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/ltl_top/groute.tcl RUN_LOG_NAME_STEM=place_groute

# clock tree with the SRAMs hung at their lead, and repair against the built tree
top-cts: top-place $(TOP_RESULTS)/cts.stamp
	$(top_run) cts

# global route, judged before detailed routing
top-grt: top-cts $(TOP_RESULTS)/route.stamp
	$(top_run) $(TOP_RESULTS)/5_1_grt.odb
	grep -h -A 11 "Final congestion report" $(TOP_BUILD)/logs/5_1_grt.log | tail -n 12

# detailed route, fill, final database and GDS
top-route: top-grt
	$(top_run) route

top-final: top-route
	$(top_run) finish

# ECO on the routed top, then the flow's final report and GDS on a results folder
# of its own: nets renamed, sign-off's extraction of that database by corner, the
# repair at those parasitics, and the changed nets routed again. A second round
# repairs hold alone at sign-off's extraction of the first round's database, with
# the partition's views taken 10% early for their hold error. (Until this stage had
# two rounds, a second hold round at the plain views came first; the early views
# repair every endpoint that it did, so it was folded into this one.)
# The stage runs again when its scripts or the stamps of the stages before it
# change.
TOP_ECO := $(TOP_BUILD)/eco
TOP_ECO_FILES := $(addprefix flow/ltl_top/,eco.tcl eco_common.tcl eco_repair.tcl eco_hold.tcl eco_route.tcl keepouts.tcl) flow/common/slew_pins.tcl \
    $(wildcard $(TOP_RESULTS)/flow.stamp $(TOP_RESULTS)/cts.stamp $(TOP_RESULTS)/route.stamp)
top_eco_orfs = $(top_orfs) RESULTS_DIR=$(TOP_ECO)/results LOG_DIR=$(TOP_ECO)/logs \
    REPORTS_DIR=$(TOP_ECO)/reports OBJECTS_DIR=$(TOP_ECO)/objects

# TOP_ECO_REPAIR=0 keeps the renaming alone: the database is the routed one with
# its nets renamed, and the repair and its route are left out.
TOP_ECO_REPAIR ?= 1
top_eco_sum = $(shell (cat $(TOP_ECO_FILES); echo repair=$(TOP_ECO_REPAIR)) | sha1sum | cut -c1-40)
top_eco_due = $(if $(filter $(top_eco_sum),$(call stored_sum,$(1))),,FORCE)

# The ECO route of database $(1), logs $(2)_TRY.log, dropping the keep-outs at its
# end if $(3) is 1 (the last round). Its first pass routes the nets
# without wires alone (mode 3). When that stops with DRT-1231 (a pin without an
# access point, on a net that the repair did not touch), the nets of the named pins
# lose their wires too and the route starts again; the third try rips up and routes
# every net in its first pass (mode 1). Any other failure stops the stage.
define top_eco_route
rm -f $(TOP_ECO)/$(2)_pins.txt; \
	for try in 1 2 3; do \
	    mode=3; test $$try -lt 3 || mode=1; \
	    if $(top_eco_orfs) run RUN_SCRIPT=$(CURDIR)/flow/ltl_top/eco_route.tcl RUN_LOG_NAME_STEM=$(2)_$$try \
	        ECO_INPUT=$(1) ECO_FIRST_MODE=$$mode ECO_DESTROY_PINS=$(TOP_ECO)/$(2)_pins.txt \
	        ECO_DROP_KEEPOUTS=$(3); then exit 0; fi; \
	    test $$try -lt 3 || exit 1; \
	    sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
	        $(TOP_ECO)/logs/$(2)_$$try.log > $(TOP_ECO)/$(2)_new.txt; \
	    test -s $(TOP_ECO)/$(2)_new.txt || exit 1; \
	    cat $(TOP_ECO)/$(2)_new.txt >> $(TOP_ECO)/$(2)_pins.txt; \
	done
endef

# Each round ends with a stamp and a copy of its final database, so that a stage
# stopped part way goes on from the last round that finished. A hold round starts
# from that copy, since a stop inside the flow's final report can leave the
# results folder's database from the round that was stopped.
TOP_ECO_LAST := $(TOP_ECO)/$(if $(filter 1,$(TOP_ECO_REPAIR)),round2,round1).stamp

$(TOP_ECO)/round1.stamp: $(call top_eco_due,$(TOP_ECO)/round1.stamp)
	rm -rf $(TOP_ECO)
	mkdir -p $(TOP_ECO)/names $(TOP_ECO)/results $(TOP_ECO)/logs $(TOP_ECO)/reports $(TOP_ECO)/objects
	$(top_eco_orfs) run RUN_SCRIPT=$(CURDIR)/flow/ltl_top/eco.tcl RUN_LOG_NAME_STEM=eco_names \
	    ECO_INPUT=$(TOP_RESULTS)/6_final.odb ECO_OUTPUT=$(TOP_ECO)/names/6_final.odb \
	    ECO_DROP_KEEPOUTS=$(if $(filter 1,$(TOP_ECO_REPAIR)),0,1)
ifeq ($(TOP_ECO_REPAIR),1)
	$(SIGNOFF) run signoff/ltl_top.toml --only parasitics -D routed=$(TOP_ECO)/names --out $(TOP_ECO)/rc
	$(top_eco_orfs) run RUN_SCRIPT=$(CURDIR)/flow/ltl_top/eco_repair.tcl RUN_LOG_NAME_STEM=eco_repair \
	    ECO_INPUT=$(TOP_ECO)/names/6_final.odb ECO_OUTPUT=$(TOP_ECO)/names/6_eco_repaired.odb \
	    ECO_SPEF_SLOW=$(TOP_ECO)/rc/parasitics/SS.spef ECO_SPEF_FAST=$(TOP_ECO)/rc/parasitics/FF.spef \
	    ECO_ROUTE_DRC=$(TOP_BUILD)/reports/5_route_drc.rpt
	$(call top_eco_route,$(TOP_ECO)/names/6_eco_repaired.odb,eco_route,0)
else
	cp $(TOP_ECO)/names/6_final.odb $(TOP_ECO)/results/6_1_fill.odb
endif
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_ECO)/results/6_1_fill.sdc
	$(top_eco_orfs) do-6_report do-gds
	cp $(TOP_ECO)/results/6_final.odb $(TOP_ECO)/round1.odb
	echo $(top_eco_sum) > $@

# One hold round from the copy of round $(1): sign-off's extraction into $(2), the
# repair (log stem $(3), extra settings $(4)), its route, then the final report and
# GDS, and the stamp and copy of round $(5).
define top_eco_hold_round
cp $(TOP_ECO)/round$(1).odb $(TOP_ECO)/results/6_final.odb
	$(SIGNOFF) run signoff/ltl_top.toml --only parasitics -D routed=$(TOP_ECO)/results --out $(TOP_ECO)/$(2)
	$(top_eco_orfs) run RUN_SCRIPT=$(CURDIR)/flow/ltl_top/eco_hold.tcl RUN_LOG_NAME_STEM=$(3) \
	    ECO_INPUT=$(TOP_ECO)/results/6_final.odb ECO_OUTPUT=$(TOP_ECO)/names/6_$(3).odb \
	    ECO_SPEF_SLOW=$(TOP_ECO)/$(2)/parasitics/SS.spef ECO_SPEF_FAST=$(TOP_ECO)/$(2)/parasitics/FF.spef $(4)
	$(call top_eco_route,$(TOP_ECO)/names/6_$(3).odb,$(3)_route,1)
	$(top_eco_orfs) do-6_report do-gds
	cp $(TOP_ECO)/results/6_final.odb $(TOP_ECO)/round$(5).odb
	echo $(top_eco_sum) > $(TOP_ECO)/round$(5).stamp
endef

$(TOP_ECO)/round2.stamp: $(TOP_ECO)/round1.stamp $(call top_eco_due,$(TOP_ECO)/round2.stamp)
	$(call top_eco_hold_round,1,rc2,eco_view_hold,ECO_VIEW_EARLY=0.90,2)

$(TOP_ECO)/results/eco.stamp: $(TOP_ECO_LAST)
	echo $(top_eco_sum) > $@

top-eco: top-final
	$(MAKE) --no-print-directory $(TOP_ECO)/results/eco.stamp

# Hand-off views of the top after its ECO, as the partition's: LEF, Liberty and SPEF
# per corner, each in a session of its own, and the GDS, netlist and constraints
TOP_VIEWS := $(CURDIR)/build/ltl_top/views
top-views:
	@test -f $(TOP_ECO)/results/6_final.gds || { echo "top-views: no ECO database, run make top-eco"; exit 1; }
	rm -rf $(TOP_VIEWS)
	mkdir -p $(TOP_VIEWS)
	grep -v '^set_driving_cell' constraints/ltl_top_func.sdc > $(TOP_VIEWS)/timing_model.sdc
	for corner in lef slow fast typ; do \
	    $(top_eco_orfs) run RUN_SCRIPT=$(CURDIR)/flow/ltl_top/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	        VIEW_CORNER=$$corner TOP_VIEWS=$(TOP_VIEWS) VIEW_SDC=$(TOP_VIEWS)/timing_model.sdc || exit 1; \
	done
	cp $(TOP_ECO)/results/6_final.gds $(TOP_VIEWS)/ltl_top.gds
	cp $(TOP_ECO)/results/6_final.v $(TOP_VIEWS)/ltl_top.v
	cp constraints/ltl_top_func.sdc constraints/ltl_top_shift.sdc $(TOP_VIEWS)/
	cd $(TOP_VIEWS) && sha1sum * > manifest.sha1

# The feed points that the grid step wrote, as sign-off's power sources (committed)
top-power-sources:
	@test -f $(TOP_BUILD)/power_sources.toml || { echo "top-power-sources: run make top-floorplan first"; exit 1; }
	cp $(TOP_BUILD)/power_sources.toml signoff/ltl_top_power.toml
