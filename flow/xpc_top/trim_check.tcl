source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# the trimmed database on its own new extraction, loaded as the trim loads its source
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] branches.tcl]

set registers [port_registers]
dict for {key entries} [branch_chains] {
  lassign $key clock branch
  set cells [chain_cells $entries]
  set pins [branch_pins $clock $branch $registers]
  if {![llength $pins]} continue
  utl::report [format "%s branch %s on the new extraction: %d port registers, %s; worst %.1f ps with %s" \
    $clock $branch [llength $pins] [format_offsets [branch_offsets $pins $clock]] \
    [expr {[branch_error $pins $clock] * 1e12}] [join [lmap cell $cells {[$cell getMaster] getName}]]]
}

utl::report [format "Trimmed top: setup %.1f ps at slow, hold %.1f ps at slow and %.1f ps at fast" \
  [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 -format end
