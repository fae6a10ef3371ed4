# Whole sign-off: every level from a clean checkout, then signoff and the own checks.
# A level whose run does not pass is listed in build/signoff/failed.txt, and the
# later levels and checks still run, so that every check has a figure.

.PHONY: signoff signoff-port signoff-top

signoff: signoff-port signoff-top
	-$(MAKE) --no-print-directory own-checks || echo own-checks >> build/signoff/failed.txt
	@if test -s build/signoff/failed.txt; then echo "not signed off:"; cat build/signoff/failed.txt; exit 1; fi

signoff-port: port-final
	mkdir -p build/signoff
	rm -f build/signoff/failed.txt
	$(MAKE) --no-print-directory port-views
	$(SIGNOFF) run signoff/ltl_port.toml --out build/signoff/ltl_port -j 8 || echo ltl_port >> build/signoff/failed.txt

# The top is built on the partition's hand-off views and signed off after it, since
# its check of the levels needs the partition's own whole run.
signoff-top: signoff-port
	$(MAKE) --no-print-directory top-eco
	$(SIGNOFF) run signoff/ltl_top.toml --out build/signoff/ltl_top -j 8 || echo ltl_top >> build/signoff/failed.txt
