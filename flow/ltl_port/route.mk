# ltl_port routing and finishing settings, read through config.mk; a change restarts the run at global routing

# The kit's technology LEF has no antenna rules and no diode cell, so antenna repair
# has nothing to fix and only costs time.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
