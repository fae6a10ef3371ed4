# Whole sign-off: every level from a clean checkout, then signoff and the own checks.
# A level whose run does not pass is listed in build/signoff/failed.txt, and the
# later levels and checks still run, so that every check has a figure.

.PHONY: signoff signoff-views signoff-port top-build signoff-top

signoff: signoff-port signoff-top
	-$(MAKE) --no-print-directory own-checks || echo own-checks >> build/signoff/failed.txt
	@if test -s build/signoff/failed.txt; then echo "not signed off:"; cat build/signoff/failed.txt; exit 1; fi

# The partition's views come first; its sign-off and the top's flow then need only
# them, so that 'make -j 2 signoff' runs the two side by side (six cores for the
# sign-off beside the top's eight threads). Without -j they run one after the other.
signoff-views: port-final
	mkdir -p build/signoff
	rm -f build/signoff/failed.txt
	$(MAKE) --no-print-directory port-views

signoff-port: signoff-views
	$(SIGNOFF) run signoff/ltl_port.toml --out build/signoff/ltl_port -j 6 || echo ltl_port >> build/signoff/failed.txt

top-build: signoff-views
	$(MAKE) --no-print-directory top-eco

# The top is signed off after the partition, since its check of the levels needs the
# partition's own whole run.
signoff-top: signoff-port top-build
	$(SIGNOFF) run signoff/ltl_top.toml --out build/signoff/ltl_top -j 8 || echo ltl_top >> build/signoff/failed.txt
