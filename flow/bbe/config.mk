export PLATFORM = asap7
export DESIGN_NAME = bbe
export DESIGN_NICKNAME = bbe

BBE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
BBE_FLOW := $(BBE_ROOT)/flow/bbe
export FLOW_LIB = $(BBE_ROOT)/flow/lib
SLICE_VIEWS ?= $(BBE_ROOT)/build/bbe_slice/views

# SYNTHESIS
# The slice is read from its Liberty view, so Yosys keeps it as a black box.
export VERILOG_FILES ?= $(sort $(wildcard $(BBE_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(BBE_ROOT)/constraints/bbe.func.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Slice and SRAM views
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
             $(PLATFORM_DIR)/lef/fakeram_256x64.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS) $(SLICE_VIEWS)/bbe_slice.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(SLICE_VIEWS)/bbe_slice_ss.lib

# Corners. The SRAMs have one typical view, which stands in both.
export CORNERS = ss ff
export SS_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(SLICE_VIEWS)/bbe_slice_ss.lib
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(SLICE_VIEWS)/bbe_slice_ff.lib
export HOLD_SLACK_MARGIN = 10

# FLOORPLAN
# The outline follows the slice: eight slices and seven channels wide, and the
# slice plus the SRAM band high. The core margin leaves room for the pins.
SLICE_CHANNEL = 10
SRAM_BAND = 90
BAND_CHANNEL = 6
CORE_MARGIN_UM = 1.08
SLICE_SIZE := $(shell awk '/^ *SIZE / {print $$2, $$4; exit}' $(SLICE_VIEWS)/bbe_slice.lef 2>/dev/null)
CORE_WIDTH := $(shell awk 'BEGIN {printf "%.3f", 8 * $(word 1,$(SLICE_SIZE) 0) + 7 * $(SLICE_CHANNEL)}')
CORE_HEIGHT := $(shell awk 'BEGIN {printf "%.3f", $(word 2,$(SLICE_SIZE) 0) + $(BAND_CHANNEL) + $(SRAM_BAND)}')
DIE_WIDTH := $(shell awk 'BEGIN {printf "%.3f", $(CORE_WIDTH) + 2 * $(CORE_MARGIN_UM)}')
DIE_HEIGHT := $(shell awk 'BEGIN {printf "%.3f", $(CORE_HEIGHT) + 2 * $(CORE_MARGIN_UM)}')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) \
  $(shell awk 'BEGIN {printf "%.3f %.3f", $(DIE_WIDTH) - $(CORE_MARGIN_UM), $(DIE_HEIGHT) - $(CORE_MARGIN_UM)}')
export SLICE_CHANNEL
export SRAM_BAND
export BAND_CHANNEL

# Before the floorplan: scan flip-flops in place of plain ones, and the port
# gates' pins kept at the root of the synchronized core reset
# (flow/bbe/reset_split.tcl).
export PRE_FLOORPLAN_TCL = $(BBE_FLOW)/netlist.tcl
export RESET_SPLIT_PORTS = trap_ready cov_valid
export RESET_SPLIT_INVERTER = INVx2_ASAP7_75t_R
export RESET_SPLIT_FANOUT = 64
export MACRO_PLACEMENT_TCL = $(BBE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(BBE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Pins go in once the grid is built, so that they keep clear of its straps.
export POST_PDN_TCL = $(BBE_FLOW)/pins.tcl

# PLACEMENT
# The top's own cells take about a fifth of the band, and a low target density
# keeps them near their pins and SRAMs.
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(BBE_FLOW)/scan_stitch.tcl
# Repair aims 20% inside the slew and capacitance limits, here and at global
# route, which reads the same settings. The third layout was repaired to the
# limits on global-route wires, and detailed routing lengthened the band's
# high-fanout nets past them on 131 pins at SS (worst 430 ps against 320).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BBE_FLOW)/clock.tcl
export POST_CTS_TCL = $(BBE_FLOW)/clock_repair.tcl
export CLOCK_SDC = $(SDC_FILE)
# The column trees use the slice's BUFx12 in LVT. The builder's own choice
# left the latest register groups four buffers below their leaf, and the
# balance brings every group to those (625 ps at SS in the first run).
export CTS_BUF_LIST ?= BUFx12f_ASAP7_75t_L
# The slice's own insertion at SS (ps), the mean over its flops in the routed
# slice (154 ps in its sign-off run). Each slice pin leads the top's mean flop
# arrival by this figure.
export SLICE_CLOCK_LATENCY = 154

# ROUTING
# Signals use M2 to M7 (MIN_ROUTING_LAYER and MAX_ROUTING_LAYER above, which
# the pins and the grid read too), clocks the platform's M4 to M7. M8 and M9
# carry only the grid.
# The kit's technology LEF has no antenna rules, and the repair after global
# routing ran over ten minutes at the top without a result.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(BBE_FLOW)/route_finish.tcl
# The first routed top lost 12 ps of hold at FF from global route to
# sign-off on an input path (trap_data[9], -2.4 ps against the 10 ps margin
# of the earlier stages), so repair at global route uses 14 ps. The third
# layout's 20 ps cost 7,024 buffers and an hour, nearly all on scan hops.
export PRE_GLOBAL_ROUTE_TCL = $(BBE_FLOW)/route_hold.tcl
export ROUTE_HOLD_MARGIN = 14

# FINISH
# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(BBE_FLOW)/final_rc.tcl
# Until the slice has a GDS of its own, the top's GDS holds it as an empty cell.
SLICE_GDS = $(BBE_ROOT)/build/bbe_slice/results/asap7/bbe_slice/base/6_final.gds
export ADDITIONAL_GDS = $(wildcard $(SLICE_GDS))
export GDS_ALLOW_EMPTY = fakeram.*$(if $(wildcard $(SLICE_GDS)),,|bbe_slice)

# ECO STAGE
# The stage holds the trap_ and cov_ port registers within 20 ps of the top
# flops' mean clock arrival at SS and FF, 5 ps inside the specification's
# 25 ps, by taking delay buffers out of the balance chains of late groups
# (flow/bbe/eco_clock.tcl). The fourth layout's first round left the beat
# registers 24.8 ps late at SS and 27.0 ps late at FF.
export ECO_CLOCK_TCL = $(BBE_FLOW)/eco_clock.tcl
export ECO_PORT_WINDOW = 20
# Setup endpoints that sizing leaves failing get a delay buffer ahead of
# their capture group's clock driver where every path launched from the
# group keeps this much setup slack (ps, flow/bbe/eco_clock.tcl). Where the
# group has no room, the register alone gets up to ECO_SKEW_BUFFERS delay
# buffers, until its endpoint has the same slack, and its clock may come up
# to ECO_SKEW_LATE ps after the latest top flop's.
export ECO_SKEW_MARGIN = 10
export ECO_SKEW_BUFFERS = 3
export ECO_SKEW_LATE = 15
