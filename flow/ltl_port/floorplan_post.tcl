# Scan flops, then the constraints again: the swap makes new instances, and the bounds
# that name flops must bind to them
source $::env(LTL_ROOT)/flow/common/scan_swap.tcl
read_sdc $::env(LTL_ROOT)/constraints/ltl_port_flow.sdc
