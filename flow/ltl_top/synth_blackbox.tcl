# The partition is a hard macro built with its default parameters. slang writes that
# default onto every instance of the black box, and OpenROAD's netlist reader takes
# no parameters, so the override is dropped here.
setparam -unset PCS_FIFO_DEPTH t:ltl_port
