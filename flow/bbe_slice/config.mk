FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = bbe_slice
export DESIGN_NICKNAME = bbe_slice
export FLOW_LIB = $(PROJECT_ROOT)/flow/lib
export SDC_FILE = $(PROJECT_ROOT)/constraints/bbe_slice.func.sdc

# LVT gives the flops and clock buffers. RVT and SLVT are there for sizing.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# SYNTHESIS
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/bbe_slice*.sv)) \
                       $(PROJECT_ROOT)/rtl/bbe_clock_gate.sv
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
# The routed slice of the first full pass held 1,538 um2 of cells, taps and
# clock tree (54.2% of a 2,837 um2 core), so 58% asks for a core of 2,651 um2.
# The height stays at 65.34 um and the core narrows to 40.608 um (752 sites),
# which takes the slice from 1:1.5 to 1:1.6, toward the 1:2 that the
# floorplan asks for. The core sits 1.08 um (4 rows) inside the die.
export DIE_AREA = 0 0 42.768 67.5
export CORE_AREA = 1.08 1.08 41.688 66.42
export MAX_ROUTING_LAYER = M6
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pins.tcl

# PLACEMENT
# Cells are spread to the routed utilization and a little over, so that the
# clock tree and hold buffers find room beside their loads.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place.tcl

# CLOCK TREE
# BUFx12 in LVT drives the tree. The slice's share of the insertion budget is
# 190 ps at SS before derate.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export PRE_CTS_TCL = $(FLOW_DIR)/clock.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_repair.tcl
export CLOCK_SDC = $(SDC_FILE)

# ROUTING
# Extraction reads the scan hops between the gated and the free clock branches
# 5.2 ps worse at FF than the global route estimate (15 ps at global route left
# 9.8 ps at sign-off). Hold is repaired at global route with 16 ps, so that the
# 10 ps margin holds after routing.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_hold.tcl
export ROUTE_HOLD_MARGIN = 16
