# ltl_port routing and finishing settings, read through config.mk; a change restarts the run at global routing

# The kit's technology LEF has no antenna rules and no diode cell, so antenna repair
# has nothing to fix and only costs time.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Repair margins at global routing, in ps. Extraction after detailed routing read
# long wires slower than the global-route estimate: with 5 ps here, an output path
# with 7 ps of setup slack failed by 6 ps at sign-off. The hold margin must not
# exceed the tree's (cts.mk), because the tree's repair leaves some 5,000 scan paths
# just above its own margin. At 15 ps against the tree's 8 they took 5,220 more
# buffers (9.3% of cell area) and gained 1.4 ps at sign-off.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10

# Slew margin of the repair at global routing, in percent. With none, the partition
# hardened at a 520 ps crossbar budget left the scan enable of u_tx_fifo's read
# register at 333.6 ps at FF in sign-off's extraction (13 pins, limit 320 ps), a
# net of 70 loads whose own wire sets the slew, so that an LVT driver gained 1.8 ps.
export SLEW_MARGIN = 20
