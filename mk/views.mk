# hand-off views of both levels, from each level's final database

VIEWS := build/views
VIEWS_STAMPS := $(VIEWS)/stamps
VIEWS_LANE := $(VIEWS)/xpc_lane
VIEWS_TOP := $(VIEWS)/xpc_top
VIEWS_FLAT := $(VIEWS)/flat

# Each level's final database and the lane's abstract, as lane-final, lane-abstract and the judged
# release's top stage leave them. With VIEWS_SOURCES empty, the views are made from these files as they stand.
VIEWS_SOURCES ?= lane-final lane-abstract $(TOP_JUDGED_STAGE)
VIEWS_LANE_RESULTS ?= $(or $(LANE_ECO),$(LANE_RESULTS))
VIEWS_LANE_ABSTRACT ?= $(LANE_VIEWS)
VIEWS_TOP_RESULTS ?= $(TOP_JUDGED)
VIEWS_TOP_LANE_VIEWS ?= $(TOP_LANE_VIEWS)
VIEWS_PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEWS_SRAM_LIB := $(VIEWS_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib
VIEWS_OPENROAD := openroad -exit -no_init -no_splash -threads 1
VIEWS_PYTHON ?= $(PYTHON_EXE)

# the flow's cell libraries of one corner (WC, BC, TC), asked of ORFS only when a recipe runs
views_cells = $(shell $(LANE_ORFS) print-$(1)_NLDM_LIB_FILES | sed -n 's/^$(1)_NLDM_LIB_FILES: //p')

# $(call views_run,log,command): a session whose log is kept, and whose failure names the log
views_run = { $(2); } > $(1) 2>&1 || { tail -5 $(1); echo "FAIL $(notdir $(1)): see $(1)"; exit 1; }

# a read-back that fails names the view on its FAIL line
views_readback = { $(2); } > $(1) 2>&1; status=$$?; grep -E '^(PASS|FAIL) ' $(1); \
  if [ $$status -ne 0 ] || grep -q '^FAIL ' $(1) || ! grep -q '^VIEWS read-back' $(1); then \
    echo "FAIL read-back: see $(1)"; exit 1; fi

# inputs of each stage, hashed by content
VIEWS_INPUTS_lane = $(VIEWS_LANE_RESULTS)/6_final.odb $(VIEWS_LANE_RESULTS)/6_final.gds \
  $(addprefix $(VIEWS_LANE_ABSTRACT)/,xpc_lane.lef xpc_lane_slow.lib xpc_lane_fast.lib xpc_lane_typical.lib) \
  $(LANE_SDC) constraints/xpc_lane_func.sdc constraints/xpc_lane_shift.sdc signoff/xpc_lane.toml signoff/xpc_lane.limits.toml \
  $(addprefix scripts/,views_export.tcl views_timing.tcl views_budgets.py views_readback.tcl views_lef.tcl views_gds.py)
VIEWS_INPUTS_top = $(VIEWS_TOP_RESULTS)/6_final.odb $(VIEWS_TOP_RESULTS)/6_final.gds \
  $(addprefix $(VIEWS_TOP_LANE_VIEWS)/,xpc_lane.lef xpc_lane_slow.lib xpc_lane_fast.lib xpc_lane_typical.lib) \
  $(TOP_SDC) constraints/xpc_top_func.sdc constraints/xpc_top_shift.sdc \
  $(addprefix scripts/,views_export.tcl views_timing.tcl views_readback.tcl views_lef.tcl views_gds.py)
VIEWS_INPUTS_pins = $(VIEWS_LANE_RESULTS)/6_final.odb $(VIEWS_TOP_RESULTS)/6_final.odb scripts/views_pins.tcl
VIEWS_INPUTS_flat = $(VIEWS_LANE)/xpc_lane.v $(addprefix $(VIEWS_LANE)/xpc_lane_,SS.spef FF.spef) $(VIEWS_TOP)/xpc_top.v \
  $(addprefix $(VIEWS_TOP)/xpc_top_,SS.spef FF.spef) $(VIEWS_LANE)/xpc_lane_pins.csv $(VIEWS_LANE)/xpc_lane_func_budgets.txt \
  $(VIEWS_LANE)/xpc_lane_shift_budgets.txt $(VIEWS_TOP)/xpc_top_func.sdc $(VIEWS_TOP)/xpc_top_shift.sdc \
  constraints/xpc_environment.sdc scripts/views_stitch.py scripts/views_flat.tcl

# The sources are brought up to date first, so that they are hashed as they will be read.
.PHONY: views-hash
views-hash: $(VIEWS_SOURCES)

$(VIEWS_STAMPS)/%.sha256: views-hash
	@mkdir -p $(@D)
	@sha256sum $(VIEWS_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_STAMPS)/flat.sha256: $(VIEWS_STAMPS)/lane.done $(VIEWS_STAMPS)/top.done $(VIEWS_STAMPS)/pins.done

# lane: the abstract as the top reads it, then the netlist, parasitics, constraints and budgets
$(VIEWS_STAMPS)/lane.done: $(VIEWS_STAMPS)/lane.sha256
	@mkdir -p $(VIEWS_LANE)/work
	cp $(VIEWS_LANE_RESULTS)/6_final.gds $(VIEWS_LANE)/xpc_lane.gds
	cp $(addprefix $(VIEWS_LANE_ABSTRACT)/,xpc_lane.lef xpc_lane_slow.lib xpc_lane_fast.lib xpc_lane_typical.lib) $(VIEWS_LANE)/
	@$(call views_run,$(VIEWS_LANE)/work/export.log,VIEWS_DESIGN=xpc_lane VIEWS_DIR=$(VIEWS_LANE) \
	  VIEWS_ODB=$(VIEWS_LANE_RESULTS)/6_final.odb VIEWS_RC_RULES=$(VIEWS_PLATFORM)/rcx_patterns.rules \
	  $(VIEWS_OPENROAD) scripts/views_export.tcl)
	@for mode in func shift; do \
	  $(call views_run,$(VIEWS_LANE)/work/sdc_$$mode.log,VIEWS_DESIGN=xpc_lane VIEWS_MODE=$$mode VIEWS_DIR=$(VIEWS_LANE) \
	    VIEWS_LIBERTY='$(call views_cells,WC) $(VIEWS_SRAM_LIB)' VIEWS_ODB=$(VIEWS_LANE_RESULTS)/6_final.odb \
	    VIEWS_SPEF=$(VIEWS_LANE)/xpc_lane_SS.spef $(VIEWS_OPENROAD) scripts/views_timing.tcl); \
	  python3 scripts/views_budgets.py signoff/xpc_lane.toml $$mode $(VIEWS_LANE)/xpc_lane.lef \
	    $(VIEWS_LANE)/xpc_lane_$${mode}_budgets.sdc $(VIEWS_LANE)/xpc_lane_$${mode}_budgets.txt || exit 1; \
	done
	@$(call views_readback,$(VIEWS_LANE)/work/readback.log,VIEWS_DESIGN=xpc_lane VIEWS_DIR=$(VIEWS_LANE) \
	  VIEWS_LIBERTY='$(call views_cells,WC) $(VIEWS_SRAM_LIB)' \
	  VIEWS_SDC='xpc_lane_func.sdc xpc_lane_shift.sdc xpc_lane_func_budgets.sdc xpc_lane_shift_budgets.sdc' \
	  sta -no_init -exit scripts/views_readback.tcl)
	@$(call views_readback,$(VIEWS_LANE)/work/lef.log,VIEWS_DESIGN=xpc_lane VIEWS_DIR=$(VIEWS_LANE) \
	  VIEWS_TECH_LEF=$(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef $(VIEWS_OPENROAD) scripts/views_lef.tcl)
	@$(call views_readback,$(VIEWS_LANE)/work/gds.log,$(VIEWS_PYTHON) scripts/views_gds.py $(VIEWS_LANE)/xpc_lane.gds xpc_lane)
	@touch $@

# top: the merged GDS, netlist, parasitics, a timing model a corner, the abstract and the constraints
VIEWS_LIBRARY_slow := WC
VIEWS_LIBRARY_fast := BC
VIEWS_LIBRARY_typical := TC
VIEWS_EXTRACTION_slow := SS
VIEWS_EXTRACTION_fast := FF
VIEWS_EXTRACTION_typical := TT

$(VIEWS_STAMPS)/top.done: $(VIEWS_STAMPS)/top.sha256
	@mkdir -p $(VIEWS_TOP)/work
	cp $(VIEWS_TOP_RESULTS)/6_final.gds $(VIEWS_TOP)/xpc_top.gds
	@$(call views_run,$(VIEWS_TOP)/work/export.log,VIEWS_DESIGN=xpc_top VIEWS_DIR=$(VIEWS_TOP) \
	  VIEWS_ODB=$(VIEWS_TOP_RESULTS)/6_final.odb VIEWS_RC_RULES=$(VIEWS_PLATFORM)/rcx_patterns.rules \
	  $(VIEWS_OPENROAD) scripts/views_export.tcl)
	@$(foreach corner,slow fast typical, \
	  $(call views_run,$(VIEWS_TOP)/work/model_$(corner).log,VIEWS_DESIGN=xpc_top VIEWS_CORNER=$(corner) \
	    VIEWS_DIR=$(VIEWS_TOP) VIEWS_LIBERTY='$(call views_cells,$(VIEWS_LIBRARY_$(corner))) $(VIEWS_TOP_LANE_VIEWS)/xpc_lane_$(corner).lib' \
	    VIEWS_ODB=$(VIEWS_TOP_RESULTS)/6_final.odb VIEWS_SPEF=$(VIEWS_TOP)/xpc_top_$(VIEWS_EXTRACTION_$(corner)).spef \
	    VIEWS_MODEL_SDC=constraints/xpc_top_flow.sdc $(VIEWS_OPENROAD) scripts/views_timing.tcl);)
	@for mode in func shift; do \
	  $(call views_run,$(VIEWS_TOP)/work/sdc_$$mode.log,VIEWS_DESIGN=xpc_top VIEWS_MODE=$$mode VIEWS_DIR=$(VIEWS_TOP) \
	    VIEWS_LIBERTY='$(call views_cells,WC) $(VIEWS_TOP_LANE_VIEWS)/xpc_lane_slow.lib' VIEWS_ODB=$(VIEWS_TOP_RESULTS)/6_final.odb \
	    VIEWS_SPEF=$(VIEWS_TOP)/xpc_top_SS.spef $(VIEWS_OPENROAD) scripts/views_timing.tcl); \
	done
	@$(call views_readback,$(VIEWS_TOP)/work/readback.log,VIEWS_DESIGN=xpc_top VIEWS_DIR=$(VIEWS_TOP) \
	  VIEWS_LIBERTY='$(call views_cells,WC) $(VIEWS_LANE)/xpc_lane_slow.lib' \
	  VIEWS_SDC='xpc_top_func.sdc xpc_top_shift.sdc' sta -no_init -exit scripts/views_readback.tcl)
	@$(call views_readback,$(VIEWS_TOP)/work/lef.log,VIEWS_DESIGN=xpc_top VIEWS_DIR=$(VIEWS_TOP) \
	  VIEWS_TECH_LEF=$(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef $(VIEWS_OPENROAD) scripts/views_lef.tcl)
	@$(call views_readback,$(VIEWS_TOP)/work/gds.log,$(VIEWS_PYTHON) scripts/views_gds.py $(VIEWS_TOP)/xpc_top.gds xpc_top xpc_lane)
	@touch $@

# the lane's spine-edge pin order in every place of the top
$(VIEWS_STAMPS)/pins.done: $(VIEWS_STAMPS)/pins.sha256
	@mkdir -p $(VIEWS_LANE)/work
	@$(call views_run,$(VIEWS_LANE)/work/pins.log,VIEWS_TOP_ODB=$(VIEWS_TOP_RESULTS)/6_final.odb \
	  VIEWS_LANE_ODB=$(VIEWS_LANE_RESULTS)/6_final.odb VIEWS_PINS=$(VIEWS_LANE)/xpc_lane_pins.csv \
	  $(VIEWS_OPENROAD) scripts/views_pins.tcl)
	@touch $@

# Flat timing of both levels: setup at SS and hold at FF in each mode, two sessions at a time, on
# the top's parasitics with a copy of the lane's joined at every lane instance.
$(VIEWS_STAMPS)/flat.done: $(VIEWS_STAMPS)/flat.sha256
	@mkdir -p $(VIEWS_FLAT)
	@lanes="$$(awk -F, 'NR > 1 {print $$1}' $(VIEWS_LANE)/xpc_lane_pins.csv | sort -u | tr '\n' ' ')"; \
	for corner in SS FF; do \
	  $(call views_run,$(VIEWS_FLAT)/stitch_$$corner.log,python3 scripts/views_stitch.py $(VIEWS_TOP)/xpc_top_$$corner.spef \
	    $(VIEWS_LANE)/xpc_lane_$$corner.spef $(VIEWS_FLAT)/xpc_top_flat_$$corner.spef $$lanes); \
	done
	@orientations="$$(awk -F, 'NR > 1 {print $$1, $$3}' $(VIEWS_LANE)/xpc_lane_pins.csv | sort -u | tr '\n' ' ')"; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    VIEWS_FLAT_MODE=$$mode VIEWS_FLAT_CORNER=$$corner VIEWS_FLAT_OUT=$(VIEWS_FLAT)/$${mode}_$$corner \
	      VIEWS_LIBERTY="$$([ $$corner = SS ] && echo '$(call views_cells,WC)' || echo '$(call views_cells,BC)') $(VIEWS_SRAM_LIB)" \
	      VIEWS_LANE_NETLIST=$(VIEWS_LANE)/xpc_lane.v VIEWS_TOP_NETLIST=$(VIEWS_TOP)/xpc_top.v \
	      VIEWS_FLAT_SPEF=$(VIEWS_FLAT)/xpc_top_flat_$$corner.spef VIEWS_FLAT_SDC=$(VIEWS_TOP)/xpc_top_$$mode.sdc \
	      VIEWS_FLAT_BUDGETS=$(VIEWS_LANE)/xpc_lane_$${mode}_budgets.txt VIEWS_FLAT_ORIENTATIONS="$$orientations" \
	      timeout 3600 sta -no_init -exit scripts/views_flat.tcl > $(VIEWS_FLAT)/$${mode}_$$corner.log 2>&1 & \
	  done; \
	  wait; \
	done
	@status=0; \
	for run in func_SS func_FF shift_SS shift_FF; do \
	  rows=$$(awk -F'\t' '$$4 ~ /^u_lane/' $(VIEWS_FLAT)/$$run/summary.tsv 2>/dev/null | wc -l); \
	  grep '^FAIL ' $(VIEWS_FLAT)/$$run.log; \
	  if ! grep -q '^VIEWS flat' $(VIEWS_FLAT)/$$run.log || [ $$rows -ne 24 ]; then \
	    echo "FAIL flat timing $$run: $$rows of 24 lane rows, see $(VIEWS_FLAT)/$$run.log"; status=1; \
	  fi; \
	done; \
	[ $$status -eq 0 ] || exit 1
	{ printf 'mode\tcheck\tcorner\tlane\torientation\tclass\tports\tconstant\tuntimed\tover budget\tworst port\tps\tbudget ps\tflat slack ps\n'; \
	  cat $(addsuffix /summary.tsv,$(addprefix $(VIEWS_FLAT)/,func_SS func_FF shift_SS shift_FF)); } \
	  | column -t -s "$$(printf '\t')" > $(VIEWS_FLAT)/summary.txt
	@touch $@

# sources of the views, by content
$(VIEWS)/MANIFEST: $(addprefix $(VIEWS_STAMPS)/,lane.done top.done pins.done flat.done)
	sha256sum $(VIEWS_LANE_RESULTS)/6_final.odb $(VIEWS_LANE_RESULTS)/6_final.gds $(VIEWS_TOP_RESULTS)/6_final.odb \
	  $(VIEWS_TOP_RESULTS)/6_final.gds $(VIEWS_TOP_LANE_VIEWS)/xpc_lane.gds $(wildcard $(VIEWS_LANE)/xpc_lane*) \
	  $(wildcard $(VIEWS_TOP)/xpc_top*) > $@

.PHONY: views views-lane views-top views-pins views-flat views-case
views: $(VIEWS)/MANIFEST
	@cat $(VIEWS_FLAT)/summary.txt
views-lane: $(VIEWS_STAMPS)/lane.done
views-top: $(VIEWS_STAMPS)/top.done
views-pins: $(VIEWS_STAMPS)/pins.done
views-flat: $(VIEWS_STAMPS)/flat.done

# The read-back must fail, and name the view, on a timing model cut off halfway, and flat timing
# must stop where the two levels' parasitics are read apart.
views-case: $(VIEWS_STAMPS)/lane.done $(VIEWS_STAMPS)/top.done
	@mkdir -p $(VIEWS)/case
	@$(call expect_failure,($(call views_readback,$(VIEWS)/case/readback.log,VIEWS_DESIGN=xpc_lane VIEWS_DIR=$(VIEWS_LANE) \
	  VIEWS_CASE=tests/cases/views_truncated_liberty.tcl VIEWS_LIBERTY='$(call views_cells,WC) $(VIEWS_SRAM_LIB)' \
	  VIEWS_SDC=xpc_lane_func.sdc sta -no_init -exit scripts/views_readback.tcl)),^FAIL xpc_lane Liberty xpc_lane_slow.lib: not read)
	@$(call expect_failure,VIEWS_FLAT_MODE=func VIEWS_FLAT_CORNER=SS VIEWS_FLAT_OUT=$(VIEWS)/case/flat \
	  VIEWS_CASE=tests/cases/views_flat_levels_apart.tcl VIEWS_LIBERTY='$(call views_cells,WC) $(VIEWS_SRAM_LIB)' \
	  VIEWS_LANE_NETLIST=$(VIEWS_LANE)/xpc_lane.v VIEWS_TOP_NETLIST=$(VIEWS_TOP)/xpc_top.v \
	  sta -no_init -exit scripts/views_flat.tcl,^FAIL flat parasitics at SS: [0-9]+ drivers partly annotated)

# rows of the pin table for the partition abstract's excerpt: row 1, the start of the symbol run
# and the clock pins
VIEWS_EXCERPT_ORDERS ?= 20 21 22 23 24 25 26 27 28 71 72 73 74 75 76 77
.PHONY: views-pins-excerpt
views-pins-excerpt: $(VIEWS_STAMPS)/pins.done
	@awk -F, -v orders='$(VIEWS_EXCERPT_ORDERS)' 'BEGIN {split(orders, list, " "); for (i in list) wanted[list[i]] = 1} \
	  $$2 == 1 && ($$5 in wanted) {key = $$5; pin[key] = $$6; y[key] = $$8; \
	    net[key, $$3] = $$9; facing[key, $$3] = ($$11 == "" ? "none" : "``" $$11 "`` (" $$12 ")")} \
	  END {for (i = 1; i in list; i++) {k = list[i]; \
	    printf "   * - %s\n     - ``%s``\n     - %s\n     - ``%s``\n     - %s\n     - ``%s``\n     - %s\n", \
	      k, pin[k], y[k], net[k, "R0"], facing[k, "R0"], net[k, "MY"], facing[k, "MY"]}}' $(VIEWS_LANE)/xpc_lane_pins.csv
