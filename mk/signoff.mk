# Whole sign-off: every level from a clean checkout, then signoff and the own checks

.PHONY: signoff signoff-port signoff-top

signoff: signoff-port signoff-top own-checks

signoff-port: port-views
	$(SIGNOFF) run signoff/ltl_port.toml --out build/signoff/ltl_port -j 8

# The top is not routed by the flow yet, so its whole run fails at the layout checks.
signoff-top: top-place
	$(SIGNOFF) run signoff/ltl_top.toml --out build/signoff/ltl_top -j 8
