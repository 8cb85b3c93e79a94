# The second round reads the lane as the first round routed and extracted it. The first round's
# cells took load off their parent nets, which moved the leaves beside them by up to 14 ps.
set source [expr {$::env(ECO_CLOCK_ROUND) == 1 ? "6_0_eco_source" : "5_4_eco_clock"}]
set result [expr {$::env(ECO_CLOCK_ROUND) == 1 ? "5_4_eco_clock" : "5_4_eco_clock_2"}]

source $::env(SCRIPTS_DIR)/load.tcl
load_design $source.odb 6_0_eco_source.sdc

# The SDC's reference register for the mean clock arrival is chosen on the timing at hand, so
# the parasitics are read before it, and again after its loads.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$source.spef
}
set ::clock_tree_built 1
read_sdc $::env(LANE_FLOW_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$source.spef
}
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] port_skew.tcl]
orfs_write_db $::env(RESULTS_DIR)/$result.odb

# parasitics of the rerouted lane for the hold stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$result.spef
