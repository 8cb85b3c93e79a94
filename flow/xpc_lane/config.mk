export PLATFORM = asap7
export DESIGN_NAME = xpc_lane
export DESIGN_NICKNAME = xpc_lane

LANE_FLOW = flow/xpc_lane
COMMON_FLOW = flow/common

# design
include $(LANE_FLOW)/files.mk
export VERILOG_FILES = $(LANE_RTL)
export LANE_FLOW_SDC = constraints/xpc_lane_flow.sdc
export SDC_FILE = $(LANE_FLOW_SDC)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# corners for repair and reports
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc

# the platform's full and half adder cells make slow carry chains, so adders map to plain gates
export ADDER_MAP_FILE :=

# floorplan
export PRE_FLOORPLAN_TCL = $(LANE_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(LANE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_flops.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
# rows keep 1 um from the macros for their pin access
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(LANE_FLOW)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# placement
# The history and its scan hold buffers crowd the spine region, whose vertical tracks
# overflowed at 0.62 once the tree was built.
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/scan_chains.tcl
export POST_DETAIL_PLACE_TCL = $(LANE_FLOW)/report_place.tcl

# clock tree, repaired with the port budgets measured on it
# Its buffers and clock gates are LVT, 21% faster than RVT at SS and 17% at FF. SLVT took another
# 9 ps off the mean at FF but drew 0.8 mW more in the lane at TT, so the tree builder's dummy loads
# are left out as well.
export CLOCK_VT = L
export CTS_BUF_LIST = BUFx4_ASAP7_75t_$(CLOCK_VT) BUFx8_ASAP7_75t_$(CLOCK_VT) BUFx12_ASAP7_75t_$(CLOCK_VT)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -buf_list {$(CTS_BUF_LIST)}
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_$(CLOCK_VT)
export PRE_CTS_TCL = $(LANE_FLOW)/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_FLOW)/cts_repair.tcl

# Hold is repaired with 10 ps to spare, because flat timing across both levels reads hold
# inside the lane 4 to 6 ps worse than the lane alone.
export HOLD_SLACK_MARGIN = 10
