# ltl_top as the flow reads it: the functional constraints. The SI pins keep their
# checks with scan_en held low, so shift paths get their hold repair all the same.

source $::env(LTL_ROOT)/constraints/ltl_top_func.sdc
