# Setup repair after global placement, at both corners with the flow's derates and
# uncertainty. Detailed placement legalizes what it moves.
estimate_parasitics -placement
repair_timing_helper -setup
report_tns
report_wns

# supply pins of the cells added here
global_connect
