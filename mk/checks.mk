# the project's own checks, for the targets that the sign-off command does not measure

CHECK_LANE_RESULTS := build/xpc_lane/results/asap7/xpc_lane/eco
CHECK_TOP_RESULTS = $(TOP_JUDGED)

# the lanes' orientations for flat timing, from the judged top's own DEF
export FLAT_TOP_DEF ?= $(CHECK_TOP_RESULTS)/6_final.def

# databases to judge, by default each level's latest stage
CHECK_LANE_ODB ?= $(lastword $(sort $(wildcard $(CHECK_LANE_RESULTS)/[1-6]_[a-z]*.odb)))
CHECK_TOP_ODB ?= $(lastword $(sort $(wildcard $(CHECK_TOP_RESULTS)/[1-6]_[a-z]*.odb)))

# chain order files written by the flows, found under build/xpc_lane and build/xpc_top when empty
LANE_CHAIN_FILE ?=
TOP_CHAIN_FILE ?=

CHECKS := check-fourstate check-slvt check-scan check-flat-timing check-clock-skew check-hold-cells
CHECK_CASES := $(addsuffix -case,$(CHECKS))

.PHONY: checks check-cases $(CHECKS) $(CHECK_CASES)
checks check-cases:
	@passed=0; failed=0; \
	for step in $(if $(filter checks,$@),$(CHECKS),$(CHECK_CASES)); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); echo "$@: $$step passed"; \
	  else failed=$$((failed+1)); echo "$@: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

check-fourstate:
	scripts/check_fourstate.sh

check-slvt:
	LANE_ODB=$(CHECK_LANE_ODB) TOP_ODB=$(CHECK_TOP_ODB) openroad -exit -no_init -threads 2 scripts/check_slvt.tcl

check-scan:
	SCAN_LANE_ODB=$(CHECK_LANE_ODB) SCAN_TOP_ODB=$(CHECK_TOP_ODB) LANE_CHAIN_FILE=$(LANE_CHAIN_FILE) \
	  TOP_CHAIN_FILE=$(TOP_CHAIN_FILE) scripts/check_scan.sh

# flat timing reads the netlists and the joined parasitics of the hand-off views
check-flat-timing: build/views/stamps/flat.done
	scripts/check_flat.sh timing

check-clock-skew: build/views/stamps/flat.done
	scripts/check_flat.sh skew

# the top's hold delay cells by port group, at most 1,000 from release 1.2 on
check-hold-cells:
	HOLD_TOP_ODB=$(CHECK_TOP_ODB) openroad -exit -no_init -threads 1 scripts/check_hold_cells.tcl

# clock insertion delay by segment at SS and FF on the flat views, in build/reports/clock_breakdown
.PHONY: clock-breakdown check-hold-cells check-hold-cells-case
clock-breakdown: build/views/stamps/flat.done
	CLOCK_LANE_ODB=$(CHECK_LANE_ODB) CLOCK_TOP_ODB=$(CHECK_TOP_ODB) scripts/clock_breakdown.sh

# Each check must fail on its bad case from tests/cases, and with the result line given here.
# $(call expect_failure,command,pattern of that line)
expect_failure = mkdir -p build/checks; { $(1); } > build/checks/$@.log 2>&1; status=$$?; \
  cat build/checks/$@.log; \
  if [ $$status -eq 0 ]; then echo "$@: passed, but it must fail"; exit 1; fi; \
  grep -qE '$(2)' build/checks/$@.log || { echo "$@: failed, but not on the line expected"; exit 1; }; \
  echo "$@: failed as expected"

check-fourstate-case:
	@$(call expect_failure,scripts/check_fourstate.sh tests/cases/fourstate_short_core_reset.args,^FAIL dac0_code: unknown)

check-slvt-case:
	@$(call expect_failure,CHECK_CASE=tests/cases/slvt_lane_swapped.tcl $(MAKE) --no-print-directory check-slvt,^FAIL xpc_lane SLVT share)

check-scan-case:
	@$(call expect_failure,CHECK_CASE=tests/cases/scan_enable_open.tcl $(MAKE) --no-print-directory check-scan,^FAIL xpc_lane chain 1 shift)

check-flat-timing-case:
	@$(call expect_failure,CHECK_CASE=tests/cases/flat_late_lane_input.tcl scripts/check_flat.sh timing,^FAIL u_lane3 .*setup at SS: .*worst input sym_own\[5\])

check-clock-skew-case:
	@$(call expect_failure,CHECK_CASE=tests/cases/flat_late_lane_clock.tcl scripts/check_flat.sh skew,^FAIL clk port registers at SS: .*worst u_lane5/)
	@$(call expect_failure,CHECK_CASE=tests/cases/flat_slow_clock_port.tcl scripts/check_flat.sh skew,^FAIL clk mean arrival at SS: )

check-hold-cells-case:
	@$(call expect_failure,CHECK_CASE=tests/cases/hold_cells_added.tcl $(MAKE) --no-print-directory check-hold-cells,^FAIL xpc_top hold delay cells: .*rxd_in)
