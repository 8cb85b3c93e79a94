source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_clock_2.odb 6_0_eco_source.sdc

# The SDC's reference register for the mean clock arrival is chosen on the timing at hand, so
# the parasitics are read before it, and again after its loads.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_clock_2.spef
}
set ::clock_tree_built 1
read_sdc $::env(LANE_FLOW_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_clock_2.spef
}
set_propagated_clock [all_clocks]

# Flat timing across both levels reads hold inside the lane a few picoseconds worse than the
# lane alone, so every hold endpoint is brought to this margin (ps).
set hold_margin 4.0
set setup_reserve 60.0

utl::report [format "Before the ECO: setup %.1f ps at slow, hold %.1f ps at slow and %.1f ps at fast" \
  [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]

# hold endpoints under the margin at either corner, with setup to spare
set delay_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
set endpoints {}
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
    -group_path_count 10000 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [get_property $path_end endpoint]]
}

set targets {}
foreach name $endpoints {
  set setup [get_property [get_pins $name] slack_max]
  if {$setup < $setup_reserve} {
    utl::warn FLW 951 "Hold at $name left as it is: setup slack [format %.1f $setup] ps"
    continue
  }
  lappend targets $name
}
utl::report "Hold endpoints to mend: [llength $targets]"

set block [ord::get_db_block]
if {[llength $targets] > 0} {
  remove_fillers
  if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
  } else {
    set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
  global_route -start_incremental

  # only the new delay cells may move
  set unchanged {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }

  set inserted {}
  foreach name $targets {
    set pin [get_pins $name]
    insert_buffer -buffer_cell $delay_cell -load_pins $pin \
      -buffer_name eco_hold_[llength $inserted] -net_name eco_hold_net_[llength $inserted]
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
    lappend inserted [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  }
  utl::report "Delay cells inserted: [llength $inserted]"

  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }

  # wires of every net that a delay cell touches are routed again
  foreach inst $inserted {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental

  # The router can stop on a pin of an untouched net that it finds without an access point
  # (DRT-1231). That net's wires are then removed and the routing is run again.
  set route_command [list detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1]
  set attempts 0
  while {[catch {tee -variable route_log $route_command} message]} {
    if {![regexp {Pin (\S+) does not have access point} $route_log -> pin_name] || [incr attempts] > 5} {
      error "ECO routing failed: $message"
    }
    set separator [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$separator - 1}]]]
    set net [[$inst findITerm [string range $pin_name [expr {$separator + 1}] end]] getNet]
    utl::warn FLW 952 "Routing again with the wires of [$net getName] removed"
    odb::dbWire_destroy [$net getWire]
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
