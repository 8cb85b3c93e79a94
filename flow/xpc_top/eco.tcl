source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_source.odb 6_0_eco_source.sdc

set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_source.spef
}
set_propagated_clock [all_clocks]

# Repair before routing sees the wires by their estimated capacitance, which leaves out coupling,
# so a long spine wire can come out over the slew limit once extracted. Every input pin whose
# extracted slew at the slow corner comes within this share of the cells' Liberty limit gets
# repeaters along its wire, one for each started stretch of the longest span.
set slew_limit 320.0
set slew_share 0.9
set longest_span 100.0
set repeater_cell [lindex [get_lib_cells */BUFx4f_ASAP7_75t_R] 0]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A repeater goes on the straight line from driver to load, moved sideways out of any lane and
# into the spine or the strip beside it, where the spine's wires run.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend lanes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set clearance [expr {round(3.0 * $dbu)}]
proc repeater_site {x y} {
  global lanes die_middle clearance
  foreach box $lanes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - $clearance && $x <= $x1 + $clearance && $y >= $y0 && $y <= $y1} {
      if {abs($x0 - $die_middle) < abs($x1 - $die_middle)} {
        set x [expr {$x0 - $clearance}]
      } else {
        set x [expr {$x1 + $clearance}]
      }
    }
  }
  return [list $x $y]
}

proc pin_location {pin} {
  global block
  set name [get_full_name $pin]
  set separator [string last / $name]
  if {$separator < 0} {
    set bterm [$block findBTerm $name]
    lassign [$bterm getFirstPinLocation] ok x y
    return [list $x $y]
  }
  set inst [$block findInst [string range $name 0 [expr {$separator - 1}]]]
  lassign [[$inst findITerm [string range $name [expr {$separator + 1}] end]] getAvgXY] ok x y
  return [list $x $y]
}

set threshold [expr {$slew_share * $slew_limit}]
set loads {}
foreach pin [get_pins * -filter "direction == input"] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $threshold} {
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend loads $net [get_full_name $pin]
    utl::report [format "Slew %.1f ps at %s on %s" $slew [get_full_name $pin] $net]
  }
}
utl::report [format "Nets with a load over %.0f ps at the slow corner: %d" $threshold [dict size $loads]]

set inserted {}
if {[dict size $loads] > 0} {
  remove_fillers
  if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
  } else {
    set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
  global_route -start_incremental

  # only the repeaters may move
  set unchanged {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }

  dict for {net names} $loads {
    set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "ECO: net $net has [llength $driver] drivers"
    }
    lassign [pin_location $driver] xd yd
    set xl 0
    set yl 0
    set span 0
    foreach name $names {
      lassign [pin_location [get_pins $name]] x y
      set xl [expr {$xl + $x / double([llength $names])}]
      set yl [expr {$yl + $y / double([llength $names])}]
      set span [expr {max($span, abs($x - $xd) + abs($y - $yd))}]
    }
    set count [expr {max(1, int(ceil($span / ($longest_span * $dbu))) - 1)}]
    # from the loads back towards the driver, each repeater driving the one after it
    set targets [lmap name $names {get_pins $name}]
    for {set k $count} {$k >= 1} {incr k -1} {
      set share [expr {double($k) / ($count + 1)}]
      lassign [repeater_site [expr {round($xd + $share * ($xl - $xd))}] [expr {round($yd + $share * ($yl - $yd))}]] x y
      set name eco_slew_[llength $inserted]
      insert_buffer -buffer_cell $repeater_cell -load_pins $targets \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
      set repeater [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $targets 0]] \
        -filter "direction == output"]]
      lappend inserted [$block findInst [get_full_name $repeater]]
      set targets [get_pins -of_objects $repeater -filter "direction == input"]
    }
    set sites [lmap inst [lrange $inserted end-[expr {$count - 1}] end] {
      lassign [$inst getLocation] x y
      format "(%.1f, %.1f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
    }]
    utl::report [format "%s: %d repeater(s) over a span of %.1f um at %s" $net $count [expr {$span / double($dbu)}] [join $sites]]
  }
  utl::report "Repeaters inserted: [llength $inserted]"

  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }

  # wires of every net that a repeater touches are routed again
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
