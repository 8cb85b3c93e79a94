# Release 1.1: the threshold voltage of the clock branches' last delay cells, trimmed on release
# 1.0's final top database, which the stages of top.mk still build unchanged.

TOP_TRIM := $(TOP_WORK)/results/asap7/xpc_top/trim
TOP_INPUTS_trim = $(addprefix flow/xpc_top/, trim.tcl trim_check.tcl branches.tcl lane_clock.tcl)

$(TOP_STAMPS)/trim.done: $(TOP_STAMPS)/eco.done $(TOP_STAMPS)/trim.sha256
	@mkdir -p $(TOP_TRIM)
	for kind in odb sdc spef; do cp $(TOP_ECO)/6_final.$$kind $(TOP_TRIM)/6_0_trim_source.$$kind || exit 1; done
	cp $(TOP_ECO)/1_synth.sdc $(TOP_TRIM)/
	$(TOP_ORFS) FLOW_VARIANT=trim run RUN_SCRIPT=flow/xpc_top/trim.tcl RUN_LOG_NAME_STEM=5_5_trim
	cp $(TOP_TRIM)/6_0_trim_source.sdc $(TOP_TRIM)/5_route.sdc
	$(TOP_ORFS) FLOW_VARIANT=trim do-finish do-gds
	$(TOP_ORFS) FLOW_VARIANT=trim run RUN_SCRIPT=flow/xpc_top/trim_check.tcl RUN_LOG_NAME_STEM=6_trim_check
	@touch $@

.PHONY: top-trim
top-trim: $(TOP_STAMPS)/trim.done
