# lane partition: ORFS with the project's hooks, stages redone when the content of their inputs changes

FLOW_HOME ?= /opt/orfs/flow
LANE_CONFIG := flow/xpc_lane/config.mk
LANE_WORK := build/xpc_lane
LANE_RESULTS := $(LANE_WORK)/results/asap7/xpc_lane/base
LANE_STAMPS := $(LANE_WORK)/stamps
LANE_VIEWS := $(LANE_WORK)/views
include flow/xpc_lane/files.mk

# The platform sets DONT_USE_CELLS with '=', after the design's config, so only the command line
# can add DFFHQx4, which has no scan twin.
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# The flow's stage targets are not ordered among themselves, so it runs one job at a time
# under the parallel phases of make signoff.
LANE_ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(LANE_CONFIG) \
  WORK_HOME=$(LANE_WORK) NUM_CORES=6 DONT_USE_CELLS='$(LANE_DONT_USE)'

# Synthesis maps to RVT alone, so that LVT and SLVT enter only by repair, where timing needs them.
LANE_SYNTH_ORFS = $(LANE_ORFS) DONT_USE_CELLS='$(LANE_DONT_USE) *_ASAP7_75t_L *_ASAP7_75t_SL'

# inputs of each stage
LANE_INPUTS_synth = $(LANE_CONFIG) flow/xpc_lane/files.mk $(LANE_RTL) $(LANE_SDC)
LANE_INPUTS_floorplan = $(addprefix flow/xpc_lane/, outline.tcl pins.tcl macros.tcl pdn.tcl) flow/common/scan_flops.tcl
LANE_INPUTS_place = $(addprefix flow/xpc_lane/, scan_chains.tcl report_place.tcl)
LANE_INPUTS_later = $(LANE_CONFIG) $(addprefix flow/xpc_lane/, cts_prepare.tcl cts_repair.tcl scan_reorder.tcl)
LANE_INPUTS_eco = $(addprefix flow/xpc_lane/, eco_clock.tcl port_skew.tcl eco.tcl)
LANE_INPUTS_abstract = flow/xpc_lane/views.tcl

# A stamp holds the hashes of a stage's inputs and the flow's command line, and is rewritten
# only when they change, so its date moves with the content and not with a checkout.
.PHONY: lane-hash
$(LANE_STAMPS)/%.sha256: lane-hash
	@mkdir -p $(@D)
	@sha256sum $(LANE_INPUTS_$*) > $@.new
	@echo "$(LANE_SYNTH_ORFS)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LANE_STAMPS)/synth.done: $(LANE_STAMPS)/synth.sha256
	$(LANE_SYNTH_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@touch $@

$(LANE_STAMPS)/floorplan.done: $(LANE_STAMPS)/synth.done $(LANE_STAMPS)/floorplan.sha256
	$(LANE_ORFS) do-floorplan
	@touch $@

$(LANE_STAMPS)/global_place.done: $(LANE_STAMPS)/floorplan.done $(LANE_STAMPS)/place.sha256
	$(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@touch $@

$(LANE_STAMPS)/place.done: $(LANE_STAMPS)/global_place.done
	$(LANE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@touch $@

$(LANE_STAMPS)/cts.done: $(LANE_STAMPS)/place.done $(LANE_STAMPS)/later.sha256
	$(LANE_ORFS) do-cts
	@touch $@

$(LANE_STAMPS)/route.done: $(LANE_STAMPS)/cts.done
	$(LANE_ORFS) do-route
	@touch $@

$(LANE_STAMPS)/final.done: $(LANE_STAMPS)/route.done
	$(LANE_ORFS) do-finish do-gds
	@touch $@

# The last violations are mended on the routed database, in a flow variant of its own, so that
# the routed database stays as the flow built it and the ECO can be run again on it.
LANE_ECO := $(LANE_WORK)/results/asap7/xpc_lane/eco

$(LANE_STAMPS)/eco.done: $(LANE_STAMPS)/final.done $(LANE_STAMPS)/eco.sha256
	@mkdir -p $(LANE_ECO)
	for kind in odb sdc spef; do cp $(LANE_RESULTS)/6_final.$$kind $(LANE_ECO)/6_0_eco_source.$$kind || exit 1; done
	cp $(LANE_RESULTS)/1_synth.sdc $(LANE_ECO)/
	ECO_CLOCK_ROUND=1 $(LANE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/xpc_lane/eco_clock.tcl RUN_LOG_NAME_STEM=5_4_eco_clock
	ECO_CLOCK_ROUND=2 $(LANE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/xpc_lane/eco_clock.tcl RUN_LOG_NAME_STEM=5_4_eco_clock_2
	$(LANE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/xpc_lane/eco.tcl RUN_LOG_NAME_STEM=5_5_eco
	cp $(LANE_ECO)/6_0_eco_source.sdc $(LANE_ECO)/5_route.sdc
	$(LANE_ORFS) FLOW_VARIANT=eco do-finish do-gds
	@touch $@

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-routed lane-final
lane-synth: $(LANE_STAMPS)/synth.done
lane-floorplan: $(LANE_STAMPS)/floorplan.done
lane-place: $(LANE_STAMPS)/place.done
lane-cts: $(LANE_STAMPS)/cts.done
lane-route: $(LANE_STAMPS)/route.done
lane-routed: $(LANE_STAMPS)/final.done
lane-final: $(LANE_STAMPS)/eco.done

# Abstract for the top from the routed lane. Each Liberty view is written in a session of its own.
LANE_ABSTRACT_FROM ?= 6_final
LANE_ABSTRACT_STAGE := $(if $(filter 6_final,$(LANE_ABSTRACT_FROM)),eco,place)
LANE_ABSTRACT_VARIANT := $(if $(filter 6_final,$(LANE_ABSTRACT_FROM)),eco,base)

$(LANE_VIEWS)/xpc_lane.lef: $(LANE_STAMPS)/$(LANE_ABSTRACT_STAGE).done $(LANE_STAMPS)/abstract.sha256
	for corner in slow fast typical; do \
	  VIEW_CORNER=$$corner VIEW_SOURCE=$(LANE_ABSTRACT_FROM) VIEW_DIR=$(LANE_VIEWS) \
	    $(LANE_ORFS) FLOW_VARIANT=$(LANE_ABSTRACT_VARIANT) run RUN_SCRIPT=flow/xpc_lane/views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	$(if $(filter 6_final,$(LANE_ABSTRACT_FROM)),cp $(LANE_ECO)/6_final.gds $(LANE_VIEWS)/xpc_lane.gds)

.PHONY: lane-abstract
lane-abstract: $(LANE_VIEWS)/xpc_lane.lef

# slack, clock arrival and slew, and threshold voltages of one stage (4_cts, 5_1_grt, 6_final)
REPORT_STAGE ?= 6_final
REPORT_VARIANT ?= eco
.PHONY: lane-report
lane-report:
	REPORT_STAGE=$(REPORT_STAGE) $(LANE_ORFS) FLOW_VARIANT=$(REPORT_VARIANT) run RUN_SCRIPT=flow/xpc_lane/report_stage.tcl RUN_LOG_NAME_STEM=report_$(REPORT_STAGE)

# floorplan and scan targets of the placed lane
.PHONY: lane-check
lane-check: $(LANE_STAMPS)/place.done
	$(LANE_ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# CI: the lane through global placement, failing on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply
.PHONY: ci-lane-place ci-floorplan ci-early-lane
ci-lane-place: $(LANE_STAMPS)/global_place.done
	$(LANE_ORFS) run RUN_SCRIPT=flow/xpc_lane/ci_gate.tcl RUN_LOG_NAME_STEM=ci_gate
	@! grep -E "^\[WARNING STA-[0-9]+\] ([a-z ]+ '.*' not found|no valid objects)" $(LANE_WORK)/logs/asap7/xpc_lane/base/ci_gate.log

ci-floorplan: lane-check

ci-early-lane: $(LANE_STAMPS)/place.done
	signoff run signoff/xpc_lane.toml --early $(LANE_RESULTS)/3_place.odb

# pictures of the placed and the routed lane for the documents
runs/xpc_lane_place.png: $(LANE_STAMPS)/place.done flow/xpc_lane/picture.tcl
	PICTURE=$@ PICTURE_STAGE=3_place QT_QPA_PLATFORM=offscreen $(LANE_ORFS) run RUN_SCRIPT=flow/xpc_lane/picture.tcl \
	  RUN_LOG_NAME_STEM=picture OPENROAD_CMD='$$(OPENROAD_EXE) -gui -no_init'
	convert $@ -colors 16 $@

runs/xpc_lane.png: $(LANE_STAMPS)/eco.done flow/xpc_lane/picture.tcl
	PICTURE=$@ PICTURE_STAGE=6_final QT_QPA_PLATFORM=offscreen $(LANE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/xpc_lane/picture.tcl \
	  RUN_LOG_NAME_STEM=picture_final OPENROAD_CMD='$$(OPENROAD_EXE) -gui -no_init'
	convert $@ -colors 16 $@
