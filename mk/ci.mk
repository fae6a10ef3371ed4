# Checks that run on every landing (the README's test command is `make test`)

SIGNOFF ?= signoff
CI_OUT := build/ci

.PHONY: test lock function early-port early-top

test: lock function ci-flow early-port early-top check-floorplan refmodel-test

lock:
	$(SIGNOFF) lock

# Bench, design description and mutants at both levels
function:
	$(SIGNOFF) run signoff/ltl_port.toml --only lock,design,bench,mutants --out $(CI_OUT)/function_port
	$(SIGNOFF) run signoff/ltl_top.toml --only lock,design,bench,mutants --out $(CI_OUT)/function_top

# Constraints and taps before routing
early-port: ci-flow
	$(SIGNOFF) run signoff/ltl_port.toml --early build/ltl_port/ci/3_3_place_gp.odb --out $(CI_OUT)/early_port

early-top: top-synth
	$(SIGNOFF) run signoff/ltl_top.toml --early build/ltl_top/synth/1_synth.v --out $(CI_OUT)/early_top
