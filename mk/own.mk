# Own checks of the targets that signoff does not measure

OWN_OUT := build/own
OWN_LOGS := $(OWN_OUT)/logs
OWN_TCL := scripts/own/run_tcl.sh
export OWN_THREADS := 2

OWN_PORT := build/ltl_port/results
OWN_TOP := build/ltl_top/results
OWN_SCHEDULE := flow/common/skew_schedule.tsv

# databases by stage, the newest first
own_newest = $(firstword $(wildcard $(foreach stage,$(2),$(1)/$(stage).odb)))
OWN_FLOORPLAN_STAGES := 2_floorplan 2_4_floorplan_pdn 2_3_floorplan_tapcell 2_2_floorplan_macro 2_1_floorplan
OWN_TREE_STAGES := 6_final 5_route 5_1_grt 4_cts
OWN_PLACED_STAGES := $(OWN_TREE_STAGES) 3_place 3_5_place_dp 3_4_place_resized 3_3_place_gp

OWN_PORT_FLOORPLAN ?= $(call own_newest,$(OWN_PORT),$(OWN_FLOORPLAN_STAGES))
OWN_TOP_FLOORPLAN ?= $(call own_newest,$(OWN_TOP),$(OWN_FLOORPLAN_STAGES))
OWN_PORT_TREE ?= $(call own_newest,$(OWN_PORT),$(OWN_TREE_STAGES))
# The top's ECO stage, once it has run, stands in for its routed database.
OWN_TOP_ECO := build/ltl_top/eco/results
OWN_TOP_TREE ?= $(or $(wildcard $(OWN_TOP_ECO)/6_final.odb),$(call own_newest,$(OWN_TOP),$(OWN_TREE_STAGES)))
OWN_PORT_PLACED ?= $(call own_newest,$(OWN_PORT),$(OWN_PLACED_STAGES))
OWN_TOP_PLACED ?= $(or $(wildcard $(OWN_TOP_ECO)/6_final.odb),$(call own_newest,$(OWN_TOP),$(OWN_PLACED_STAGES)))

# Parasitics are signoff's own extraction, by corner, once a run has made them.
own_spef = $(firstword $(wildcard $(foreach spelling,$(2),build/signoff/$(1)/parasitics/*$(spelling)*.spef)))
OWN_PORT_SPEF_SLOW ?= $(call own_spef,ltl_port,ss slow wc SS)
OWN_PORT_SPEF_FAST ?= $(call own_spef,ltl_port,ff fast bc FF)
OWN_TOP_SPEF_SLOW ?= $(call own_spef,ltl_top,ss slow wc SS)
OWN_TOP_SPEF_FAST ?= $(call own_spef,ltl_top,ff fast bc FF)

# Netlists: the flow's final one, else one written from the newest placed database.
# The top falls back to its synthesized netlist, in which the partitions are boxes.
own_written = $(if $(2),$(OWN_OUT)/netlists/$(1)_$(basename $(notdir $(2))).v)
OWN_PORT_NETLIST ?= $(or $(wildcard $(OWN_PORT)/6_final.v),$(call own_written,ltl_port,$(OWN_PORT_PLACED)))
OWN_TOP_NETLIST ?= $(or $(wildcard $(OWN_TOP_ECO)/6_final.v),$(wildcard $(OWN_TOP)/6_final.v),$(call own_written,ltl_top,$(OWN_TOP_PLACED)),$(wildcard $(OWN_TOP)/1_2_yosys.v))
OWN_CHAINS ?= $(OWN_PORT)/scan_chains.txt

$(OWN_OUT)/netlists/ltl_port_%.v: $(OWN_PORT)/%.odb
	$(OWN_TCL) openroad scripts/own/write_netlist.tcl database=$< netlist=$@

$(OWN_OUT)/netlists/ltl_top_%.v: $(OWN_TOP)/%.odb
	$(OWN_TCL) openroad scripts/own/write_netlist.tcl database=$< netlist=$@

# Clocks are propagated in flat timing only when both netlists have their tree.
own_has_tree = $(filter 6_final 5_route 5_1_grt 4_cts,$(patsubst ltl_port_%,%,$(patsubst ltl_top_%,%,$(basename $(notdir $(1))))))
OWN_FLAT_CLOCKS ?= $(if $(and $(call own_has_tree,$(OWN_PORT_NETLIST)),$(call own_has_tree,$(OWN_TOP_NETLIST))),propagated,ideal)

# $(1): log name; the recipe's output is kept under build/own/logs
own_log = mkdir -p $(OWN_LOGS) && set -o pipefail &&
own_tee = 2>&1 | tee $(OWN_LOGS)/$(1).log

own_need = @test -n "$(2)" || { echo "FAIL $(1): no input yet ($(3))"; exit 1; }

.PHONY: own-checks own-selftest own-utilization own-utilization-port own-utilization-top \
    own-clock-tree own-clock-tree-port own-clock-tree-top own-clock-tree-flat own-skew-schedule \
    own-cell-shares own-cell-shares-port own-cell-shares-top own-xreset own-cdc own-scan \
    own-flat-timing own-view-error own-port-windows

# utilization, outline and channels at the starting floorplan
own-utilization: own-utilization-port own-utilization-top

own-utilization-port:
	$(call own_need,$@,$(OWN_PORT_FLOORPLAN),no floorplan database under $(OWN_PORT))
	$(own_log) $(OWN_TCL) openroad scripts/own/utilization.tcl database=$(OWN_PORT_FLOORPLAN) \
	    target_pct=56 tolerance_pct=2 $(call own_tee,$@)

own-utilization-top:
	$(call own_need,$@,$(OWN_TOP_FLOORPLAN),no floorplan database under $(OWN_TOP))
	$(own_log) $(OWN_TCL) openroad scripts/own/utilization.tcl database=$(OWN_TOP_FLOORPLAN) \
	    target_pct=52 tolerance_pct=2 partitions=8 max_channel_um=10 $(call own_tee,$@)

# clock insertion and skew at SS
own-clock-tree: own-clock-tree-port own-clock-tree-top own-clock-tree-flat

own-clock-tree-port:
	$(call own_need,$@,$(OWN_PORT_TREE),no ltl_port database with a clock tree)
	$(own_log) $(OWN_TCL) openroad scripts/own/clock_tree.tcl level=port database=$(OWN_PORT_TREE) \
	    $(if $(OWN_PORT_SPEF_SLOW),spef=$(OWN_PORT_SPEF_SLOW)) sdc=constraints/ltl_port_func.sdc \
	    schedule=$(OWN_SCHEDULE) inside_ps=275 partition_skew_ps=35 phy_skew_ps=80 $(call own_tee,$@)

own-clock-tree-top:
	$(call own_need,$@,$(OWN_TOP_TREE),no ltl_top database with a clock tree)
	$(own_log) $(OWN_TCL) openroad scripts/own/clock_tree.tcl level=top database=$(OWN_TOP_TREE) \
	    $(if $(OWN_TOP_SPEF_SLOW),spef=$(OWN_TOP_SPEF_SLOW)) sdc=constraints/ltl_top_func.sdc \
	    schedule=$(OWN_SCHEDULE) pin_ps=320 top_skew_ps=65 $(call own_tee,$@)

own-clock-tree-flat: $(OWN_PORT_NETLIST) $(OWN_TOP_NETLIST)
	$(call own_need,$@,$(and $(OWN_PORT_TREE),$(OWN_TOP_TREE)),both levels need a clock tree)
	$(own_log) $(OWN_TCL) sta scripts/own/clock_tree.tcl level=flat \
	    top_netlist=$(OWN_TOP_NETLIST) port_netlist=$(OWN_PORT_NETLIST) \
	    $(if $(OWN_TOP_SPEF_SLOW),top_spef=$(OWN_TOP_SPEF_SLOW) port_spef=$(OWN_PORT_SPEF_SLOW)) \
	    sdc=constraints/ltl_top_func.sdc schedule=$(OWN_SCHEDULE) insertion_ps=595 pin_ps=320 \
	    inside_ps=275 core_skew_ps=100 phy_skew_ps=80 partition_skew_ps=35 top_skew_ps=65 $(call own_tee,$@)

# scheduled offsets at SS
own-skew-schedule:
	$(call own_need,$@,$(OWN_TOP_TREE),no ltl_top database with a clock tree)
	$(own_log) $(OWN_TCL) openroad scripts/own/skew_schedule.tcl schedule=$(OWN_SCHEDULE) \
	    database=$(OWN_TOP_TREE) $(if $(OWN_TOP_SPEF_SLOW),spef=$(OWN_TOP_SPEF_SLOW)) \
	    sdc=constraints/ltl_top_func.sdc tolerance_ps=15 $(call own_tee,$@)

# hold buffers and SLVT on the newest placed database
own-cell-shares: own-cell-shares-port own-cell-shares-top

own-cell-shares-port:
	$(call own_need,$@,$(OWN_PORT_PLACED),no placed ltl_port database)
	$(own_log) $(OWN_TCL) openroad scripts/own/cell_shares.tcl database=$(OWN_PORT_PLACED) \
	    max_hold_pct=8 max_slvt_pct=25 $(call own_tee,$@)

own-cell-shares-top:
	$(call own_need,$@,$(OWN_TOP_PLACED),no placed ltl_top database)
	$(own_log) $(OWN_TCL) openroad scripts/own/cell_shares.tcl database=$(OWN_TOP_PLACED) \
	    max_hold_pct=10 max_slvt_pct=25 $(call own_tee,$@)

# four-state reset simulation of the RTL
own-xreset:
	$(own_log) python3 scripts/own/xreset/run.py --design designs/ltl_top.json \
	    --model tb/models/fakeram_256x128.sv --out $(OWN_OUT)/xreset $(call own_tee,$@)

# transmit FIFO read count with the read pointer's bits skewed into the core domain
own-cdc:
	$(own_log) python3 scripts/own/cdc/run.py --out $(OWN_OUT)/cdc $(call own_tee,$@)

# scan shift through every chain, of the partition alone and of the top with its partitions
.PHONY: own-scan-port own-scan-top
OWN_TOP_CHAINS ?= $(OWN_TOP)/scan_chains.txt
OWN_SRAM_MODEL := tb/models/fakeram_256x128.sv

own-scan:
	@status=0; $(MAKE) --no-print-directory own-scan-port || status=1; \
	$(MAKE) --no-print-directory own-scan-top || status=1; exit $$status

own-scan-port: $(OWN_PORT_NETLIST)
	$(call own_need,$@,$(OWN_PORT_NETLIST),no stitched ltl_port netlist or database)
	$(own_log) python3 scripts/own/scan/run.py --netlist $(OWN_PORT_NETLIST) --chains $(OWN_CHAINS) \
	    --out $(OWN_OUT)/scan $(call own_tee,$@)

own-scan-top: $(OWN_PORT_NETLIST) $(OWN_TOP_NETLIST)
	$(call own_need,$@,$(and $(OWN_PORT_NETLIST),$(OWN_TOP_NETLIST)),both levels need a netlist)
	$(own_log) python3 scripts/own/scan/run.py --level top --netlist $(OWN_TOP_NETLIST) --chains $(OWN_TOP_CHAINS) \
	    --port-netlist $(OWN_PORT_NETLIST) --port-chains $(OWN_CHAINS) --sram-model $(OWN_SRAM_MODEL) \
	    --jobs 4 --out $(OWN_OUT)/scan_top $(call own_tee,$@)

# flat setup and hold, one session for each mode and corner
own-flat-timing: $(OWN_PORT_NETLIST) $(OWN_TOP_NETLIST)
	$(call own_need,$@,$(and $(OWN_PORT_NETLIST),$(OWN_TOP_NETLIST)),both levels need a netlist)
	@echo "own-flat-timing: $(OWN_TOP_NETLIST) and $(OWN_PORT_NETLIST), clocks $(OWN_FLAT_CLOCKS)"
	$(own_log) status=0; for mode in func shift; do for corner in slow fast; do \
	    top_spef=$$([ $$corner = slow ] && echo "$(OWN_TOP_SPEF_SLOW)" || echo "$(OWN_TOP_SPEF_FAST)"); \
	    port_spef=$$([ $$corner = slow ] && echo "$(OWN_PORT_SPEF_SLOW)" || echo "$(OWN_PORT_SPEF_FAST)"); \
	    $(OWN_TCL) sta scripts/own/flat_timing.tcl mode=$$mode corner=$$corner \
	        sdc=constraints/ltl_top_$$mode.sdc top_netlist=$(OWN_TOP_NETLIST) port_netlist=$(OWN_PORT_NETLIST) \
	        $${top_spef:+top_spef=$$top_spef port_spef=$$port_spef} clocks=$(OWN_FLAT_CLOCKS) \
	        2>&1 | tee $(OWN_LOGS)/$@_$${mode}_$$corner.log || status=1; \
	done; done; exit $$status

# partition views against flat timing at the partitions' pins, one corner at a time
OWN_VIEWS ?= build/ltl_port/views
OWN_VIEW_BOUND_SLOW := 115
OWN_VIEW_BOUND_FAST := 20
OWN_VIEW_FIGURES := $(OWN_OUT)/view_error

# $(1): views folder, $(2): folder for the figures, $(3): log stem. The flat session
# reads the partition's SPEF from the views folder, since the views were written from it.
own_view_error = (set -o pipefail; mkdir -p $(2) $(OWN_LOGS); status=0; for corner in slow fast; do \
    top_spef=$$([ $$corner = slow ] && echo "$(OWN_TOP_SPEF_SLOW)" || echo "$(OWN_TOP_SPEF_FAST)"); \
    bound=$$([ $$corner = slow ] && echo $(OWN_VIEW_BOUND_SLOW) || echo $(OWN_VIEW_BOUND_FAST)); \
    $(OWN_TCL) sta scripts/own/view_error.tcl session=flat corner=$$corner sdc=constraints/ltl_top_func.sdc \
        top_netlist=$(OWN_TOP_NETLIST) port_netlist=$(OWN_PORT_NETLIST) top_spef=$$top_spef \
        port_spef=$(1)/ltl_port_$$corner.spef figures=$(2)/flat_$$corner.tsv \
        > $(OWN_LOGS)/$(3)_flat_$$corner.log 2>&1 || { status=1; tail -n 3 $(OWN_LOGS)/$(3)_flat_$$corner.log; continue; }; \
    $(OWN_TCL) sta scripts/own/view_error.tcl session=views corner=$$corner sdc=constraints/ltl_top_func.sdc \
        top_netlist=$(OWN_TOP_NETLIST) view=$(1)/ltl_port_$$corner.lib top_spef=$$top_spef \
        figures=$(2)/views_$$corner.tsv flat=$(2)/flat_$$corner.tsv bound_ps=$$bound \
        2>&1 | tee $(OWN_LOGS)/$(3)_views_$$corner.log | grep -v -E '^(Warning|input:|  u_port)' || status=1; \
done; exit $$status)

own-view-error: $(OWN_PORT_NETLIST) $(OWN_TOP_NETLIST)
	$(call own_need,$@,$(and $(OWN_PORT_NETLIST),$(OWN_TOP_NETLIST),$(OWN_TOP_SPEF_SLOW),$(OWN_TOP_SPEF_FAST)),no netlists or top SPEF)
	$(call own_need,$@,$(wildcard $(OWN_VIEWS)/ltl_port_slow.lib),no partition views in $(OWN_VIEWS))
	@$(call own_view_error,$(OWN_VIEWS),$(OWN_VIEW_FIGURES),$@)

# Shift-mode port windows against the mean clock arrival of each delay's own clock at
# SS (40% of the 10 ns period each way). It stands in for sign-off's sdc item of these
# windows, which judges port 0's transmit ports against core_clk's mean.
own-port-windows:
	$(call own_need,$@,$(and $(OWN_TOP_TREE),$(OWN_TOP_SPEF_SLOW)),no routed ltl_top database with sign-off's SS extraction)
	$(call own_need,$@,$(wildcard $(OWN_VIEWS)/ltl_port_slow.lib),no partition views in $(OWN_VIEWS))
	$(own_log) $(OWN_TCL) openroad scripts/own/port_windows.tcl database=$(OWN_TOP_TREE) \
	    sdc=constraints/ltl_top_shift.sdc view=$(OWN_VIEWS)/ltl_port_slow.lib spef=$(OWN_TOP_SPEF_SLOW) \
	    min_ns=0 max_ns=4 $(call own_tee,$@)

# Everything that can run on what exists. A check whose input is not there yet is
# listed as not run; the target fails on any miss.
OWN_READY := own-xreset own-cdc \
    $(if $(OWN_PORT_FLOORPLAN),own-utilization-port) \
    $(if $(OWN_TOP_FLOORPLAN),own-utilization-top) \
    $(if $(OWN_PORT_PLACED),own-cell-shares-port own-scan) \
    $(if $(OWN_TOP_PLACED),own-cell-shares-top) \
    $(if $(OWN_PORT_TREE),own-clock-tree-port) \
    $(if $(OWN_TOP_TREE),own-clock-tree-top own-skew-schedule) \
    $(if $(and $(OWN_PORT_TREE),$(OWN_TOP_TREE)),own-clock-tree-flat) \
    $(if $(and $(OWN_PORT_NETLIST),$(OWN_TOP_NETLIST)),own-flat-timing) \
    $(if $(and $(OWN_PORT_NETLIST),$(OWN_TOP_NETLIST),$(OWN_TOP_SPEF_SLOW),$(wildcard $(OWN_VIEWS)/ltl_port_slow.lib)),own-view-error) \
    $(if $(and $(OWN_TOP_TREE),$(OWN_TOP_SPEF_SLOW),$(wildcard $(OWN_VIEWS)/ltl_port_slow.lib)),own-port-windows)
OWN_ALL := own-utilization-port own-utilization-top own-clock-tree-port own-clock-tree-top \
    own-clock-tree-flat own-skew-schedule own-cell-shares-port own-cell-shares-top own-xreset \
    own-cdc own-scan own-flat-timing own-view-error own-port-windows

own-checks:
	@mkdir -p $(OWN_LOGS); status=0; : > $(OWN_LOGS)/own-checks.txt; \
	for check in $(OWN_ALL); do \
	    case " $(OWN_READY) " in \
	    *" $$check "*) \
	        if $(MAKE) --no-print-directory $$check; then result=PASS; else result=FAIL; status=1; fi ;; \
	    *) result="not run, its input does not exist yet" ;; \
	    esac; \
	    printf '%-22s %s\n' $$check "$$result" >> $(OWN_LOGS)/own-checks.txt; \
	done; \
	echo; cat $(OWN_LOGS)/own-checks.txt; exit $$status

# Self-test: each check on a bad input made from the flow's own data must fail, and
# for the reason shown. The bad inputs are made by tests/cases/own/make_inputs.tcl.
OWN_SELFTEST := $(OWN_OUT)/selftest
OWN_CASES := tests/cases/own
OWN_PORT_PRETREE ?= $(call own_newest,$(OWN_PORT),3_place 3_5_place_dp 3_4_place_resized 3_3_place_gp)

$(OWN_SELFTEST)/cts.odb: $(OWN_PORT_PRETREE)
	$(OWN_TCL) openroad $(OWN_CASES)/make_inputs.tcl kind=cts database=$< out=$@

$(OWN_SELFTEST)/late_clock.odb $(OWN_SELFTEST)/hold.odb: $(OWN_SELFTEST)/%.odb: $(OWN_SELFTEST)/cts.odb
	$(OWN_TCL) openroad $(OWN_CASES)/make_inputs.tcl kind=$* database=$< out=$@

$(OWN_SELFTEST)/slvt.odb: $(OWN_PORT_PRETREE)
	$(OWN_TCL) openroad $(OWN_CASES)/make_inputs.tcl kind=slvt database=$< out=$@

$(OWN_SELFTEST)/outline.odb: $(OWN_PORT_FLOORPLAN)
	$(OWN_TCL) openroad $(OWN_CASES)/make_inputs.tcl kind=outline database=$< out=$@

$(OWN_SELFTEST)/channel.odb: $(OWN_TOP_FLOORPLAN)
	$(OWN_TCL) openroad $(OWN_CASES)/make_inputs.tcl kind=channel database=$< out=$@

# $(1): case, $(2): command, $(3): pattern of the expected failure line
own_expect = @mkdir -p $(OWN_SELFTEST); log=$(OWN_SELFTEST)/$(1).log; \
    if { $(2); } > $$log 2>&1; then echo "own-selftest $(1): the bad input passed"; exit 1; fi; \
    line=$$(grep -m1 -E '$(3)' $$log) || { echo "own-selftest $(1): failed for another reason"; \
        grep -E '^(FAIL|Error)' $$log | head -5; exit 1; }; \
    echo "own-selftest $(1): failed as expected: $$line"

OWN_SELFTEST_CASES := utilization-outline utilization-channel clock-tree-no-tree clock-tree-late \
    skew-schedule-unmet skew-schedule-no-reason cell-shares-hold cell-shares-slvt hold-names \
    xreset-no-reset scan-cut scan-top-cut flat-timing-late-input view-error-old-views port-windows-short
.PHONY: $(addprefix own-selftest-,$(OWN_SELFTEST_CASES))

own-selftest-utilization-outline: $(OWN_SELFTEST)/outline.odb
	$(call own_expect,$(subst own-selftest-,,$@),$(OWN_TCL) openroad scripts/own/utilization.tcl \
	    database=$< target_pct=56,^FAIL aspect)

own-selftest-utilization-channel: $(OWN_SELFTEST)/channel.odb
	$(call own_expect,$(subst own-selftest-,,$@),$(OWN_TCL) openroad scripts/own/utilization.tcl \
	    database=$< target_pct=52 partitions=8,^FAIL channels)

own-selftest-clock-tree-no-tree:
	$(call own_need,$@,$(OWN_PORT_PRETREE),no placed ltl_port database)
	$(call own_expect,$(subst own-selftest-,,$@),$(OWN_TCL) openroad scripts/own/clock_tree.tcl level=port \
	    database=$(OWN_PORT_PRETREE) sdc=constraints/ltl_port_func.sdc inside_ps=275 partition_skew_ps=35 \
	    phy_skew_ps=80,^FAIL clock_tree: core_clk drives [0-9]+ pins from its port)

own-selftest-clock-tree-late: $(OWN_SELFTEST)/late_clock.odb
	$(call own_expect,$(subst own-selftest-,,$@),$(OWN_TCL) openroad scripts/own/clock_tree.tcl level=port \
	    database=$< sdc=constraints/ltl_port_func.sdc inside_ps=275 partition_skew_ps=35 phy_skew_ps=80,^FAIL core_clk_skew)

own-selftest-skew-schedule-unmet: $(OWN_SELFTEST)/cts.odb
	$(call own_expect,$(subst own-selftest-,,$@),$(OWN_TCL) openroad scripts/own/skew_schedule.tcl \
	    schedule=$(OWN_CASES)/skew_schedule_unmet.tsv database=$< sdc=constraints/ltl_port_func.sdc,^FAIL crc_lead)

own-selftest-skew-schedule-no-reason: $(OWN_SELFTEST)/cts.odb
	$(call own_expect,$(subst own-selftest-,,$@),$(OWN_TCL) openroad scripts/own/skew_schedule.tcl \
	    schedule=$(OWN_CASES)/skew_schedule_no_reason.tsv database=$< sdc=constraints/ltl_port_func.sdc,has no reason)

own-selftest-cell-shares-hold: $(OWN_SELFTEST)/hold.odb
	$(call own_expect,$(subst own-selftest-,,$@),$(OWN_TCL) openroad scripts/own/cell_shares.tcl \
	    database=$< max_hold_pct=8,^FAIL hold_buffers)

own-selftest-cell-shares-slvt: $(OWN_SELFTEST)/slvt.odb
	$(call own_expect,$(subst own-selftest-,,$@),$(OWN_TCL) openroad scripts/own/cell_shares.tcl \
	    database=$< max_hold_pct=8,^FAIL slvt)

# Not a bad input: this OpenROAD's hold repair must name its buffers as counted.
own-selftest-hold-names:
	mkdir -p $(OWN_SELFTEST)
	$(OWN_TCL) openroad $(OWN_CASES)/hold_names.tcl out=$(OWN_SELFTEST)/hold_names > $(OWN_SELFTEST)/hold-names.log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(OWN_SELFTEST)/hold-names.log; exit 1; }
	grep '^PASS hold_names' $(OWN_SELFTEST)/hold-names.log

# Icarus cannot read the RTL as it stands, so the reset that never comes is shown
# on a copy with those constructs written out.
own-selftest-xreset-no-reset:
	python3 $(OWN_CASES)/icarus_copy.py rtl $(OWN_SELFTEST)/xreset_root/rtl
	$(call own_expect,$(subst own-selftest-,,$@),python3 scripts/own/xreset/run.py --design designs/ltl_top.json \
	    --root $(OWN_SELFTEST)/xreset_root --model tb/models/fakeram_256x128.sv --out $(OWN_SELFTEST)/xreset \
	    reset_cycles=0,unknown p0_xbi_ready)

own-selftest-scan-cut: $(OWN_PORT_NETLIST)
	$(call own_need,$@,$(OWN_PORT_NETLIST),no stitched ltl_port netlist or database)
	$(call own_expect,$(subst own-selftest-,,$@),python3 scripts/own/scan/run.py --netlist $(OWN_PORT_NETLIST) \
	    --chains $(OWN_CHAINS) --out $(OWN_SELFTEST)/scan_cut --cut 0,^FAIL chain0)

# a top chain opened at its middle flop, and a partition chain opened where the top feeds it
own-selftest-scan-top-cut: $(OWN_PORT_NETLIST) $(OWN_TOP_NETLIST)
	$(call own_need,$@,$(and $(OWN_PORT_NETLIST),$(OWN_TOP_NETLIST)),both levels need a netlist)
	$(call own_expect,$(subst own-selftest-,,$@),python3 scripts/own/scan/run.py --level top \
	    --netlist $(OWN_TOP_NETLIST) --chains $(OWN_TOP_CHAINS) --port-netlist $(OWN_PORT_NETLIST) \
	    --port-chains $(OWN_CHAINS) --sram-model $(OWN_SRAM_MODEL) --jobs 4 --out $(OWN_SELFTEST)/scan_top_cut \
	    --cut 50 --cut 34,^FAIL scan_shift: 50 of 52 chains .*broken: chain34. chain50)

own-selftest-flat-timing-late-input: $(OWN_PORT_NETLIST) $(OWN_TOP_NETLIST)
	$(call own_need,$@,$(and $(OWN_PORT_NETLIST),$(OWN_TOP_NETLIST)),both levels need a netlist)
	$(call own_expect,$(subst own-selftest-,,$@),$(OWN_TCL) sta scripts/own/flat_timing.tcl mode=func corner=slow \
	    sdc=$(OWN_CASES)/late_ingress.sdc top_netlist=$(OWN_TOP_NETLIST) port_netlist=$(OWN_PORT_NETLIST) \
	    clocks=$(OWN_FLAT_CLOCKS),^FAIL func_slow_core_clk_setup)

# Views as write_timing_model gives them, before the views script moves their arcs
OWN_OLD_VIEWS ?= build/ltl_port/views_old

own-selftest-view-error-old-views: $(OWN_PORT_NETLIST) $(OWN_TOP_NETLIST)
	$(call own_need,$@,$(wildcard $(OWN_OLD_VIEWS)/ltl_port_fast.lib),no uncorrected views in $(OWN_OLD_VIEWS))
	$(call own_expect,$(subst own-selftest-,,$@),\
	    $(call own_view_error,$(OWN_OLD_VIEWS),$(OWN_SELFTEST)/view_error,$@),^FAIL view_error_(slow_setup|fast_hold))

# port 0's transmit inputs given 3.6 ns of the 4 ns in shift
own-selftest-port-windows-short:
	$(call own_need,$@,$(and $(OWN_TOP_TREE),$(OWN_TOP_SPEF_SLOW)),no routed ltl_top database with sign-off's SS extraction)
	@mkdir -p $(OWN_SELFTEST)
	sed 's/set_input_delay {\*}$$tx -max 4000 $$tx_in/set_input_delay {*}$$tx -max 3600 $$tx_in/' \
	    constraints/ltl_top_shift.sdc > $(OWN_SELFTEST)/short_tx.sdc
	! cmp -s constraints/ltl_top_shift.sdc $(OWN_SELFTEST)/short_tx.sdc
	$(call own_expect,$(subst own-selftest-,,$@),$(OWN_TCL) openroad scripts/own/port_windows.tcl \
	    database=$(OWN_TOP_TREE) sdc=$(OWN_SELFTEST)/short_tx.sdc view=$(OWN_VIEWS)/ltl_port_slow.lib \
	    spef=$(OWN_TOP_SPEF_SLOW) min_ns=0 max_ns=4,^FAIL port windows: 16 of)

own-selftest:
	@mkdir -p $(OWN_SELFTEST); status=0; : > $(OWN_SELFTEST)/summary.txt; \
	for case in $(OWN_SELFTEST_CASES); do \
	    if $(MAKE) --no-print-directory own-selftest-$$case; then result=ok; else result=MISSED; status=1; fi; \
	    printf '%-26s %s\n' $$case $$result >> $(OWN_SELFTEST)/summary.txt; \
	done; \
	echo; cat $(OWN_SELFTEST)/summary.txt; exit $$status
