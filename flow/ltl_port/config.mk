# ltl_port partition on ASAP7, read by OpenROAD-flow-scripts through mk/flow.mk

LTL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export LTL_ROOT
PORT_FLOW := $(LTL_ROOT)/flow/ltl_port

export PLATFORM = asap7
export DESIGN_NAME = ltl_port
export DESIGN_NICKNAME = ltl_port

# sources, as the design description lists them
export VERILOG_FILES = $(addprefix $(LTL_ROOT)/,$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(LTL_ROOT)/designs/ltl_port.json))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(LTL_ROOT)/constraints/ltl_port_flow.sdc

# corners: synthesis maps at SS, every later step times SS and FF together
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# synthesis
# SLVT is read only for the clock tree's buffers; flow.mk keeps it out of every other step.
export ASAP7_USE_VT = RVT LVT SLVT

# No adder map and no ABC pass inside synth, so that the final ABC pass maps the
# whole netlist, carry chains included, for delay against the core period.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941

# floorplan
# Outline from the first synthesis of the whole hierarchy (synth_stat.tcl): 4,681 um2
# of cells, 5,316 um2 with every flop as its scan twin, 9,493 um2 of core at 56%.
# At 4:1 with a 1.08 um inset and whole rows that gives 200.88 x 50.22 um.
export DIE_AREA = 0 0 200.88 50.22
export CORE_AREA = 1.08 1.08 199.80 49.14
export MAX_ROUTING_LAYER = M6
export FOOTPRINT_TCL = $(PORT_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(LTL_ROOT)/flow/ltl_port/floorplan_post.tcl
export PDN_TCL = $(PORT_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.70
# scan chains: four on core_clk, one each on tx_clk and rx_clk, stitched by placement
export SCAN_CHAINS = 0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 tx_clk 5 rx_clk
export POST_GLOBAL_PLACE_TCL = $(LTL_ROOT)/flow/common/scan_stitch.tcl
export POST_RESIZE_TCL = $(PORT_FLOW)/repair_place.tcl
export TNS_END_PERCENT = 100

# Clock tree, routing and finishing, each in a file of its own so that a change to
# one restarts the run at its stage
include $(PORT_FLOW)/cts.mk
include $(PORT_FLOW)/route.mk
