source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_source.odb 6_0_eco_source.sdc

# The SDC's reference register for the mean clock arrival is chosen on the timing at hand, so
# the parasitics are read before it, and again after its loads.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_source.spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_source.spef
}
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changed {}

utl::report [format "Before the ECO: setup %.1f ps at slow, hold %.1f ps at slow and %.1f ps at fast" \
  [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]

# The taps were balanced on placement parasitics, and extraction moves each branch's registers
# by up to 15 ps against the lanes' registers. The last delay cell of each branch's chain is
# sized again on the extracted parasitics, for the least distance of the branch's port registers
# from the lanes' registers at either corner.
source [file join [file dirname [info script]] lane_clock.tcl]

proc arrival {pin clock corner} {
  dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock $corner
}

proc lane_mean {clock} {
  sta::worst_slack_cmd max
  set means {}
  foreach corner {slow fast} {
    set sum 0.0
    for {set lane 0} {$lane < 8} {incr lane} {
      set sum [expr {$sum + [lane_register_arrival u_lane$lane $clock $corner]}]
    }
    dict set means $corner [expr {$sum / 8}]
  }
  return $means
}

proc clock_sinks {net} {
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(BUF|HB|INV|CKINV)} [get_property $cell ref_name]]} {
      set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      if {[llength $output]} {
        lappend sinks {*}[clock_sinks $output]
      }
    } else {
      lappend sinks $pin
    }
  }
  return $sinks
}

# worst distance in seconds of the given clock pins from the lanes' registers, at either corner
proc branch_error {pins clock} {
  set reference [lane_mean $clock]
  set worst 0.0
  foreach pin $pins {
    foreach corner {slow fast} {
      set worst [expr {max($worst, abs([arrival $pin $clock $corner] - [dict get $reference $corner]))}]
    }
  }
  return $worst
}

# spine registers at the block's ports and at the lanes' pins
proc add_registers {point args} {
  global port_registers
  foreach path_end [find_timing_paths {*}$args -path_delay max -group_path_count 100000] {
    set pin [get_property $path_end $point]
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}
set port_registers {}
add_registers endpoint -from [get_ports {sym_* err_data* rxd_in* scan_in* ring_in_*}]
add_registers endpoint -through [get_pins {u_lane*/dac_code* u_lane*/ring_out_* u_lane*/scan_out*}]
add_registers startpoint -to [get_ports {rxd_out* scan_out* ring_out_*}]
add_registers startpoint -through [get_pins {u_lane*/sym_* u_lane*/err_in* u_lane*/ring_in_* u_lane*/scan_in*}]

set chains {}
foreach inst [$block getInsts] {
  if {[regexp {^(clk|ring_clk)_([a-z0-9]+)_delay_([0-9]+)$} [$inst getName] -> clock branch index]} {
    dict lappend chains "$clock $branch" [list $index $inst]
  }
}
set trim_masters [lmap name $::env(CLOCK_TRIM_CELLS) {[ord::get_db] findMaster $name}]

# the master of one chain cell that brings the branch nearest the lanes' registers
proc trim_cell {cell pins clock best} {
  global trim_masters
  set keep [$cell getMaster]
  foreach master $trim_masters {
    $cell swapMaster $master
    set error [branch_error $pins $clock]
    if {$error < $best - 1e-13} {
      set best $error
      set keep $master
    }
  }
  $cell swapMaster $keep
  return $best
}

# a new chain cell between two others, in the fence of the first
proc add_chain_cell {first second name} {
  global block
  set inner [[$second findITerm A] getNet]
  set inst [odb::dbInst_create $block [$second getMaster] $name]
  lassign [$second getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {[$first getGroup] ne "NULL"} {
    [$first getGroup] addInst $inst
  }
  # ahead of a chain's first cell, the input net is the branch's tap net, which is dont_touch
  set held [$inner isDoNotTouch]
  $inner setDoNotTouch 0
  [$second findITerm A] disconnect
  [$inst findITerm A] connect $inner
  $inner setDoNotTouch $held
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  [$second findITerm A] connect $net
  return $inst
}

proc remove_chain_cell {inst second} {
  set inner [[$inst findITerm A] getNet]
  set net [[$inst findITerm Y] getNet]
  set held [$inner isDoNotTouch]
  $inner setDoNotTouch 0
  [$second findITerm A] disconnect
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  [$second findITerm A] connect $inner
  $inner setDoNotTouch $held
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Each chain's last two cells are sized twice in turn. A branch still off by more than this (s)
# gets one more cell ahead of its last, kept where it helps. The top's share of the clock window
# is 12 ps about the block's mean; run 014 kept branches to 10 ps, and the flat timing then read
# up to 14.8 ps, so the limit leaves room for the routing that follows.
set branch_limit 6e-12
dict for {key entries} $chains {
  lassign $key clock branch
  set cells [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 1}]
  set pins [lmap pin [clock_sinks [get_nets ${clock}_$branch]] {
    expr {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]] ? $pin : [continue]}
  }]
  if {![llength $pins]} continue

  # the chains were made dont_touch in the flow, so that repair left them alone
  foreach cell $cells {
    $cell setDoNotTouch 0
  }
  set masters [lmap cell $cells {$cell getMaster}]
  set before [branch_error $pins $clock]
  set best $before
  foreach pass {1 2} {
    foreach cell [lrange $cells end-1 end] {
      set best [trim_cell $cell $pins $clock $best]
    }
  }

  # A chain of one cell (the ring root's branch) gets its new cell ahead of that one.
  if {$best > $branch_limit} {
    set kept [lmap cell $cells {$cell getMaster}]
    set ahead [lindex $cells [expr {[llength $cells] > 1 ? [llength $cells] - 2 : 0}]]
    set extra [add_chain_cell $ahead [lindex $cells end] ${clock}_${branch}_delay_eco]
    set with [trim_cell $extra $pins $clock 1.0]
    foreach pass {1 2} {
      foreach cell [list $extra [lindex $cells end]] {
        set with [trim_cell $cell $pins $clock $with]
      }
    }
    if {$with < $best - 1e-12} {
      set best $with
      lappend changed $extra
      set cells [linsert $cells end-1 $extra]
      set masters [linsert $masters end-1 ""]
    } else {
      remove_chain_cell $extra [lindex $cells end]
      foreach cell $cells master $kept {
        $cell swapMaster $master
      }
    }
  }

  # An added cell stays free, since global_connect passes over cells that are dont_touch and
  # would leave its supply pins open.
  foreach cell $cells master $masters {
    if {$master eq ""} continue
    $cell setDoNotTouch 1
    if {[$cell getMaster] ne $master} {
      lappend changed $cell
    }
  }
  utl::report [format "%s branch %s: %d port registers within %.1f ps of the lanes' registers with %s, %.1f ps before" \
    $clock $branch [llength $pins] [expr {$best * 1e12}] [join [lmap cell $cells {[$cell getMaster] getName}]] \
    [expr {$before * 1e12}]]
}

# Hold cells that the extracted timing no longer needs, read once the branches are trimmed: before
# the trims a strip's registers can sit 20 to 30 ps off the lanes' registers (run 022), and the
# routed stage's hold repair stacks cells on its input bits that the trimmed clock does not need.
# They go before incremental global routing starts, since the router can lose a joined net's
# segments when a buffer is removed under it (GRT-0703).
source [file join [file dirname [info script]] hold_recovery.tcl]
set recovered_nets [recover_hold_cells 4.0]

# global routing follows every change from here
remove_fillers
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -start_incremental

# A net changed before the router started is connected again, one pin at a time, so that the
# router sees it change: each net that a removed hold cell joined, and each net of a chain cell
# that the trims resized or added.
proc connect_again {iterm} {
  set net [$iterm getNet]
  set inst [$iterm getInst]
  set held_net [$net isDoNotTouch]
  set held_inst [$inst isDoNotTouch]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $net setDoNotTouch $held_net
  $inst setDoNotTouch $held_inst
}
foreach load $recovered_nets {
  set inst [$block findInst [lindex $load 0]]
  if {$inst eq "NULL"} continue
  set iterm [$inst findITerm [lindex $load 1]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::warn FLW 963 "No net at [lindex $load 0]/[lindex $load 1] to route again"
    continue
  }
  connect_again $iterm
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    connect_again $iterm
  }
}

# The placer can leave a register that fans out to several rows between them, far from every
# buffer of its tree, and the wire to its clock pin then breaks the clock slew limit (73.6 ps at
# TT on a register 74 um from its leaf buffer, run 022). A register whose clock pin lies more than
# this from the pin of the buffer that drives it moves next to that buffer, where the detailed
# placement below finds it a site; its nets are routed again.
set far_clock_pin 40.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$inst getPlacementStatus] ne "PLACED"} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set driver ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  lassign [$clock_pin getAvgXY] ok x y
  lassign [$driver getAvgXY] ok driver_x driver_y
  set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
  if {$distance <= $far_clock_pin} continue
  lassign [[$driver getInst] getLocation] to_x to_y
  $inst setLocation $to_x $to_y
  lappend changed $inst
  utl::report [format "Register %s moved next to its clock buffer %s, %.1f um away" [$inst getName] \
    [[$driver getInst] getName] $distance]
}

# Flat timing across both levels reads hold a few picoseconds worse than the top alone, so every
# hold endpoint is brought to this margin (ps), where setup allows.
set hold_margin 4.0
set setup_reserve 60.0
set delay_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
set hold_targets {}
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 10000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  if {[get_property $pin is_port]} continue
  set name [get_full_name $pin]
  set setup [get_property $pin slack_max]
  if {$setup < $setup_reserve} {
    utl::warn FLW 961 "Hold at $name left as it is: setup slack [format %.1f $setup] ps"
    continue
  }
  lappend hold_targets $name
}
utl::report "Hold endpoints to mend: [llength $hold_targets]"

# Repair before routing sees the wires by their estimated capacitance, which leaves out coupling,
# so a long spine wire can come out over the slew limit once extracted. Every input pin whose
# extracted slew at the slow corner comes within this share of the cells' Liberty limit gets
# repeaters along its wire, one for each started stretch of the longest span.
set slew_limit 320.0
set slew_share 0.9
set longest_span 100.0
set repeater_cell [lindex [get_lib_cells */BUFx4f_ASAP7_75t_R] 0]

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
  if {[get_property $pin is_port]} {
    set bterm [$block findBTerm [string map {\\ {}} [get_full_name $pin]]]
    lassign [$bterm getFirstPinLocation] ok x y
    return [list $x $y]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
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
if {[dict size $loads] > 0 || [llength $hold_targets] > 0 || [llength $changed] > 0 || [llength $recovered_nets] > 0} {
  # only new and resized cells may move
  set unchanged {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }

  set slew_loads [concat {*}[dict values $loads]]
  foreach name $hold_targets {
    if {[lsearch -exact $slew_loads $name] >= 0} continue
    set pin [get_pins $name]
    insert_buffer -buffer_cell $delay_cell -load_pins $pin \
      -buffer_name eco_hold_[llength $inserted] -net_name eco_hold_net_[llength $inserted]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    lappend inserted [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  }
  utl::report "Delay cells inserted: [llength $inserted]"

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
      lappend inserted [sta::sta_to_db_inst $repeater]
      set targets [get_pins -of_objects $repeater -filter "direction == input"]
    }
    set sites [lmap inst [lrange $inserted end-[expr {$count - 1}] end] {
      lassign [$inst getLocation] x y
      format "(%.1f, %.1f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
    }]
    utl::report [format "%s: %d repeater(s) over a span of %.1f um at %s" $net $count [expr {$span / double($dbu)}] [join $sites]]
  }
  utl::report "Cells inserted: [llength $inserted]"

  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }

  # wires of every net that a new or resized cell touches, or that a removed hold cell joined, are
  # routed again
  foreach load $recovered_nets {
    set inst [$block findInst [lindex $load 0]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [lindex $load 1]]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach inst [concat $changed $inserted] {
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
} else {
  global_route -end_incremental
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
