# Top-level testbench: every run through signoff, one run by hand, FIFO depths

SIGNOFF ?= signoff
VERILATOR ?= verilator
BENCH_OUT := build/tb
BENCH_JOBS := 4
RUN ?= +test=workload
CORE_PERIOD_NS := 0.941

FLOW_HOME ?= /opt/orfs/flow

# RTL and bench files in the order that designs/ltl_top.json gives them. The
# clock-gate wrapper instantiates a kit cell, whose model comes from the kit.
bench_files = $(shell python3 -c 'import json; d = json.load(open("designs/ltl_top.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
bench_cells = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# $(1): build folder, $(2): files, $(3): top module
bench_build = mkdir -p $(1) && $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --x-initial unique --x-assign unique --top-module $(3) --build-jobs $(BENCH_JOBS) \
    --output-groups $(BENCH_JOBS) --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    -Mdir $(1) -o $(3) $(2)

.PHONY: bench bench-port bench-run bench-depths bench-selftest

bench:
	$(SIGNOFF) run signoff/ltl_top.toml --only design,bench --out $(BENCH_OUT)/signoff_top

bench-port:
	$(SIGNOFF) run signoff/ltl_port.toml --only design,bench --out $(BENCH_OUT)/signoff_port

bench-run:
	$(call bench_build,$(BENCH_OUT)/obj,$(bench_cells) $(bench_files),ltl_tb)
	time $(BENCH_OUT)/obj/ltl_tb +verilator+seed+1 $(RUN) +period_ns=$(CORE_PERIOD_NS)

# The workload at PCS_FIFO_DEPTH 4 and 8. The bench may not override a
# parameter, so each depth builds a copy of the RTL with only the default
# changed, and the copy must change exactly one line.
bench-depths:
	set -e; for depth in 4 8; do \
	  dir=$(BENCH_OUT)/depth$$depth; rm -rf $$dir; mkdir -p $$dir; \
	  cp -r rtl $$dir/rtl; \
	  lines=$$(grep -hE 'PCS_FIFO_DEPTH[[:space:]]*=[[:space:]]*6\b' -r $$dir/rtl | wc -l); \
	  if [ "$$lines" != 1 ]; then echo "bench-depths: $$lines default lines of PCS_FIFO_DEPTH found, expected 1"; exit 1; fi; \
	  sed -i -E "s/(PCS_FIFO_DEPTH[[:space:]]*=[[:space:]]*)6\b/\1$$depth/" $$(grep -lE 'PCS_FIFO_DEPTH[[:space:]]*=[[:space:]]*6\b' -r $$dir/rtl); \
	  files=$$(for f in $(bench_cells) $(bench_files); do case $$f in rtl/*) echo $$dir/$$f;; *) echo $$f;; esac; done); \
	  $(call bench_build,$$dir/obj,$$files,ltl_tb) > $$dir/build.log; \
	  echo "PCS_FIFO_DEPTH $$depth"; \
	  $$dir/obj/ltl_tb +test=workload +period_ns=$(CORE_PERIOD_NS) | tee $$dir/workload.log | grep -E '^(FIGURE|BENCH|ERROR)'; \
	  grep -E '^BENCH' $$dir/workload.log | tail -n 1 | grep -qx 'BENCH PASS'; \
	done

CRC_VECTORS := tests/cases/model/crc_vectors.txt

bench-selftest:
	$(call bench_build,$(BENCH_OUT)/selftest,tb/ltl_tb_pkg.sv tb/ltl_tb_selftest.sv,ltl_tb_selftest)
	$(BENCH_OUT)/selftest/ltl_tb_selftest $(if $(wildcard $(CRC_VECTORS)),+vectors=$(CRC_VECTORS)) | tee $(BENCH_OUT)/selftest.log
	$(if $(wildcard $(CRC_VECTORS)),,@echo "note: $(CRC_VECTORS) is not there, only the built-in CRC vectors were checked")
	grep -q '^SELFTEST PASS' $(BENCH_OUT)/selftest.log
