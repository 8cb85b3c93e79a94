# full sign-off: both levels to GDS, the command at each level, then the project's own checks
# and the hand-off views. SIGNOFF_ARGS=--record writes the figures of a closing run.
SIGNOFF_ARGS ?=
SIGNOFF_MISSES := build/signoff_misses

# The lane's sign-off runs beside the top's flow, and the top's beside the views and checks,
# so that each phase keeps about 14 cores busy.
.PHONY: signoff signoff-lane signoff-top signoff-checks
signoff:
	@rm -rf $(SIGNOFF_MISSES) && mkdir -p $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory -j 2 signoff-lane $(TOP_JUDGED_STAGE)
	$(MAKE) --no-print-directory -j 2 signoff-top signoff-checks
	@if [ -n "$$(ls $(SIGNOFF_MISSES))" ]; then echo "make signoff: missed $$(ls $(SIGNOFF_MISSES) | tr '\n' ' ')"; exit 1; fi
	@echo "make signoff: every step passed"

signoff-lane: lane-final
	signoff run signoff/xpc_lane.toml -j 6 $(SIGNOFF_ARGS) || touch $(SIGNOFF_MISSES)/xpc_lane

signoff-top: $(TOP_JUDGED_STAGE)
	signoff run $(TOP_SIGNOFF) -j 6 $(SIGNOFF_ARGS) || touch $(SIGNOFF_MISSES)/xpc_top

signoff-checks: $(TOP_JUDGED_STAGE)
	$(MAKE) --no-print-directory views || touch $(SIGNOFF_MISSES)/views
	$(MAKE) --no-print-directory checks || touch $(SIGNOFF_MISSES)/checks

