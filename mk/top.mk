# block top on the lane's abstract

FLOW_HOME ?= /opt/orfs/flow
TOP_CONFIG := flow/xpc_top/config.mk
TOP_WORK := build/xpc_top
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_LANE_VIEWS := $(TOP_WORK)/lane_views
include flow/xpc_top/files.mk

# The platform sets DONT_USE_CELLS with '=', after the design's config, so only the command line
# can add DFFHQx4, which has no scan twin. Synthesis maps to RVT alone, so that LVT and SLVT enter
# only by repair.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# The flow's stage targets are not ordered among themselves, so it runs one job at a time
# under the parallel phases of make signoff.
TOP_ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) LANE_VIEWS=$(TOP_LANE_VIEWS) NUM_CORES=8 DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_SYNTH_ORFS = $(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE) *_ASAP7_75t_L *_ASAP7_75t_SL'

# inputs of each stage
TOP_SDC = constraints/xpc_top_flow.sdc constraints/xpc_top_environment.sdc constraints/xpc_top_crossings.sdc
TOP_INPUTS_synth = $(TOP_CONFIG) flow/xpc_top/files.mk $(TOP_RTL) $(TOP_SDC) \
  $(TOP_LANE_VIEWS)/xpc_lane_slow.lib
TOP_INPUTS_floorplan = $(addprefix flow/xpc_top/, floorplan.tcl pins.tcl fences.tcl tapcell.tcl pdn.tcl) \
  flow/common/scan_flops.tcl $(TOP_LANE_VIEWS)/xpc_lane.lef
TOP_INPUTS_place = $(addprefix flow/xpc_top/, scan_chains.tcl report_place.tcl) \
  $(TOP_LANE_VIEWS)/xpc_lane_slow.lib $(TOP_LANE_VIEWS)/xpc_lane_fast.lib
TOP_INPUTS_later = $(addprefix $(TOP_LANE_VIEWS)/,xpc_lane_slow_arrival.txt xpc_lane_fast_arrival.txt \
  xpc_lane_slow_arrival_slope.txt xpc_lane_fast_arrival_slope.txt) $(TOP_CONFIG) $(addprefix flow/xpc_top/, cts_prepare.tcl \
  clock_trunk.tcl cts_repair.tcl hold_inputs.tcl lane_clock.tcl clock_arrivals.tcl clock_balance.tcl final_rc.tcl)

# The lane's views are copied with its GDS once its abstract is current, so that a rerun of the
# lane cannot change them under a running top.
$(TOP_LANE_VIEWS)/xpc_lane.lef: $(LANE_VIEWS)/xpc_lane.lef
	@mkdir -p $(@D)
	cp $(addprefix $(LANE_VIEWS)/,xpc_lane_slow.lib xpc_lane_fast.lib xpc_lane_typical.lib) $(@D)/
	cp $(addprefix $(LANE_VIEWS)/,xpc_lane_slow_arrival.txt xpc_lane_fast_arrival.txt xpc_lane_typical_arrival.txt) $(@D)/
	cp $(addprefix $(LANE_VIEWS)/,xpc_lane_slow_arrival_slope.txt xpc_lane_fast_arrival_slope.txt xpc_lane_typical_arrival_slope.txt) $(@D)/
	cp $(LANE_ECO)/6_final.gds $(@D)/xpc_lane.gds
	cp $< $@

# A stamp holds the hashes of a stage's inputs and the flow's command line, and is rewritten only
# when they change. The lane's abstract is brought up to date first, so that its views are hashed
# as they will be read.
.PHONY: top-hash
top-hash: $(TOP_LANE_VIEWS)/xpc_lane.lef

$(TOP_STAMPS)/%.sha256: top-hash
	@mkdir -p $(@D)
	@sha256sum $(TOP_INPUTS_$*) > $@.new
	@echo "$(TOP_SYNTH_ORFS)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.sha256
	$(TOP_SYNTH_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@touch $@

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/synth.done $(TOP_STAMPS)/floorplan.sha256
	$(TOP_ORFS) do-floorplan
	@touch $@

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/floorplan.done $(TOP_STAMPS)/place.sha256
	$(TOP_ORFS) do-place
	@touch $@

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/place.done $(TOP_STAMPS)/later.sha256
	$(TOP_ORFS) do-cts
	@touch $@

# Global routing is judged before detailed routing starts.
$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/cts.done
	$(TOP_ORFS) do-5_1_grt
	@touch $@

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/grt.done
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@touch $@

$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/route.done
	$(TOP_ORFS) do-finish do-gds
	@touch $@

# The last violations are mended on the routed database, in a flow variant of its own, so that
# the routed database stays as the flow built it and the ECO can be run again on it.
TOP_RESULTS := $(TOP_WORK)/results/asap7/xpc_top/base
TOP_ECO := $(TOP_WORK)/results/asap7/xpc_top/eco
TOP_INPUTS_eco = flow/xpc_top/eco.tcl flow/xpc_top/hold_recovery.tcl flow/xpc_top/lane_clock.tcl

$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/final.done $(TOP_STAMPS)/eco.sha256
	@mkdir -p $(TOP_ECO)
	for kind in odb sdc spef; do cp $(TOP_RESULTS)/6_final.$$kind $(TOP_ECO)/6_0_eco_source.$$kind || exit 1; done
	cp $(TOP_RESULTS)/1_synth.sdc $(TOP_ECO)/
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/xpc_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(TOP_ECO)/6_0_eco_source.sdc $(TOP_ECO)/5_route.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco do-finish do-gds
	@touch $@

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-routed top-final
top-synth: $(TOP_STAMPS)/synth.done
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-place: $(TOP_STAMPS)/place.done
top-cts: $(TOP_STAMPS)/cts.done
top-grt: $(TOP_STAMPS)/grt.done
top-route: $(TOP_STAMPS)/route.done
top-routed: $(TOP_STAMPS)/final.done
top-final: $(TOP_STAMPS)/eco.done

# slack, clock arrivals and threshold voltages of one stage (4_cts, 5_1_grt, 6_final)
TOP_REPORT_STAGE ?= 6_final
TOP_REPORT_VARIANT ?= eco
.PHONY: top-report
top-report:
	REPORT_STAGE=$(TOP_REPORT_STAGE) $(TOP_ORFS) FLOW_VARIANT=$(TOP_REPORT_VARIANT) run RUN_SCRIPT=flow/xpc_top/report_stage.tcl \
	  RUN_LOG_NAME_STEM=report_$(TOP_REPORT_STAGE)

# pictures of the placed and the routed top for the documents
runs/xpc_top_place.png: $(TOP_STAMPS)/place.done flow/xpc_top/picture.tcl
	PICTURE=$@ PICTURE_STAGE=3_place QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run RUN_SCRIPT=flow/xpc_top/picture.tcl \
	  RUN_LOG_NAME_STEM=picture OPENROAD_CMD='$$(OPENROAD_EXE) -gui -no_init'

runs/xpc_top.png: $(TOP_STAMPS)/eco.done flow/xpc_top/picture.tcl
	PICTURE=$@ PICTURE_STAGE=6_final QT_QPA_PLATFORM=offscreen $(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/xpc_top/picture.tcl \
	  RUN_LOG_NAME_STEM=picture_final OPENROAD_CMD='$$(OPENROAD_EXE) -gui -no_init'
	convert $@ -colors 16 $@

# CI: the top's constraints on a netlist with the lane as an empty box from its RTL, which needs
# none of the lane's views. The frontend still reads the lane's submodules and its SRAM's Liberty.
include flow/xpc_lane/files.mk
TOP_CI_RTL = $(TOP_RTL) $(filter-out $(TOP_RTL),$(LANE_RTL))

.PHONY: ci-early-top
ci-early-top:
	$(TOP_SYNTH_ORFS) FLOW_VARIANT=ci VERILOG_FILES='$(TOP_CI_RTL)' SYNTH_BLACKBOXES=xpc_lane \
	  ADDITIONAL_LEFS= ADDITIONAL_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
	  do-yosys-canonicalize do-yosys
	signoff run signoff/xpc_top.toml --early $(TOP_WORK)/results/asap7/xpc_top/ci/1_2_yosys.v \
	  --out $(TOP_WORK)/early
