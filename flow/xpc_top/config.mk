export PLATFORM = asap7
export DESIGN_NAME = xpc_top
export DESIGN_NICKNAME = xpc_top

TOP_FLOW = flow/xpc_top
COMMON_FLOW = flow/common
LANE_VIEWS ?= build/xpc_lane/views

# design
include $(TOP_FLOW)/files.mk
export VERILOG_FILES = $(TOP_RTL)
export TOP_FLOW_SDC = constraints/xpc_top_flow.sdc
export SDC_FILE = $(TOP_FLOW_SDC)

# The lane is a black box here, so its abstract is what the spine is placed and timed against.
export ADDITIONAL_LEFS = $(LANE_VIEWS)/xpc_lane.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/xpc_lane_slow.lib
export ADDITIONAL_GDS = $(LANE_VIEWS)/xpc_lane.gds
export GDS_ALLOW_EMPTY = fakeregfile.*

# corners for repair and reports
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/xpc_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/xpc_lane_fast.lib

# synthesis
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE :=

# floorplan, in um, as the sum of its parts around the lane's own outline
export LANE_STRIP = 3.0
export LANE_GAP = 2.0
export SPINE_WIDTH = 40.0
export NORTH_STRIP = 20.0
export SOUTH_STRIP = 15.0
export ROW_CHANNEL = 8.0

# The core stops two rows short of the north and south edges, so the outermost rails keep their vias.
export CORE_MARGIN_Y = 0.54

LANE_SIZE := $(shell awk '/^MACRO xpc_lane/ {macro = 1} macro && $$1 == "SIZE" {print $$2, $$4; exit}' \
  $(LANE_VIEWS)/xpc_lane.lef 2>/dev/null)
DIE_WIDTH := $(shell echo $(LANE_SIZE) | awk '{printf "%.3f", 2 * ($(LANE_STRIP) + $$1 + $(LANE_GAP)) + $(SPINE_WIDTH)}')
DIE_HEIGHT := $(shell echo $(LANE_SIZE) | awk '{printf "%.3f", $(SOUTH_STRIP) + 4 * $$2 + 3 * $(ROW_CHANNEL) + $(NORTH_STRIP)}')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 0 $(CORE_MARGIN_Y) $(DIE_WIDTH) $(shell awk 'BEGIN {printf "%.3f", $(DIE_HEIGHT) - $(CORE_MARGIN_Y)}')

export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_flops.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/pins.tcl
export PRE_TAPCELL_TCL = $(TOP_FLOW)/fences.tcl
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export FENCE_UTILIZATION = 0.5
export PORT_BAND = 3.0
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_chains.tcl
export SCAN_BAND = 5.0
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/report_place.tcl

# Every port gets a BUFx6f, which the dac outputs need to stay within the 150 ps that the lane's
# output budget leaves for the strip. An input's buffer that drives one pin becomes a BUFx2 ahead
# of the clock tree, whose few picoseconds more count toward the input's hold.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx6f_ASAP7_75t_R
export INPUT_BUFFER_CELL = BUFx2_ASAP7_75t_R

# The platform's layer capacitance leaves out coupling. A 200 um pass-through wire on the busy
# spine read 286 ps of slew at SS from global routes and 456 ps extracted, so repair aims 40% under
# the Liberty limit.
export SLEW_MARGIN = 40

# clock trunks, branches and delay chains, then the tree builder below them
# The trunks, branches and taps are SLVT, and every register's arrival passes through them. The
# chains and the trees below them are LVT like the lane's tree, so that a leaf scales between SS
# and FF as the lane's insertion delay does.
export CLOCK_VT = SL
export CLOCK_TREE_VT = L
export CLOCK_TRUNK_HOP = 130
export CLOCK_TRUNK_CELL = BUFx24_ASAP7_75t_$(CLOCK_VT)
export CLOCK_BRANCH_HOPS = 4
export CLOCK_STAGE_CELL = BUFx16f_ASAP7_75t_$(CLOCK_VT)
export CLOCK_TAP_CELL = BUFx16f_ASAP7_75t_$(CLOCK_VT)
export CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_$(CLOCK_TREE_VT)
# LVT and SLVT cells slow down less from FF to SS than RVT ones, so they let a leaf track the
# lane's insertion delay at both corners.
export CLOCK_TRIM_CELLS = $(foreach vt,R L SL,$(foreach cell,BUFx2 BUFx3 BUFx4 BUFx4f HB1xp67,$(cell)_ASAP7_75t_$(vt)))
export CTS_BUF_LIST = BUFx4_ASAP7_75t_$(CLOCK_TREE_VT) BUFx8_ASAP7_75t_$(CLOCK_TREE_VT) BUFx12_ASAP7_75t_$(CLOCK_TREE_VT)
export PRE_CTS_TCL = $(TOP_FLOW)/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts_repair.tcl
export SETUP_SLACK_MARGIN = 10
# Hold is mended to 4 ps, the margin that the ECO keeps on extracted parasitics. A larger one
# stacked a second delay cell on most input bits.
export HOLD_SLACK_MARGIN = 4

# final report and GDS
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc.tcl
export SKIP_REPORT_METRICS = 1
