set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source /opt/signoff/sdc.tcl

# registers that a port reaches or that reach a port
set port_registers {}
foreach path_end [find_timing_paths -from [get_ports {sym_* err_in* scan_in*}] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]] 1
}
foreach path_end [find_timing_paths -to [get_ports {dac_code* scan_out*}] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
  set startpoint [get_property $path_end startpoint]
  if {![get_property $startpoint is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $startpoint]] 1
  }
}

# {leaf {corner offsets}}: port registers' distance from the mean arrival of clk, in ps
proc port_offsets {port_registers} {
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set sums {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend sums $corner $time
    }
  }
  set offsets {}
  dict for {pin corners} $pins {
    if {![dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} continue
    set leaf [get_full_name [get_cells -of_objects \
      [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
    dict for {corner time} $corners {
      set times [dict get $sums $corner]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set values [expr {[dict exists $offsets $leaf $corner] ? [dict get $offsets $leaf $corner] : {}}]
      dict set offsets $leaf $corner [linsert $values end [expr {($time - $mean) * 1e12}]]
    }
  }
  return $offsets
}

proc report_window {offsets label} {
  set window {}
  dict for {leaf corners} $offsets {
    dict for {corner values} $corners {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      if {[dict exists $window $corner]} {
        lassign [dict get $window $corner] previous_low previous_high
        set low [expr {min($low, $previous_low)}]
        set high [expr {max($high, $previous_high)}]
      }
      dict set window $corner [list $low $high]
    }
  }
  dict for {corner range} $window {
    utl::report [format "Port registers %s at %s: %.1f to %.1f ps about the mean arrival of clk" \
      $label $corner {*}$range]
  }
}

# {corner seconds}: clock arrival at a pin, midway between early and late
proc arrival_at {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  return [dict get [::clock_arrival::at_vertex $vertex rise] clk]
}

set offsets [port_offsets $port_registers]
report_window $offsets before

# leaves whose port registers lie early at either corner
# The limit is below the 12 ps aim because the delayed registers move the mean up by about
# 2 ps, and rerouting the leaf's feeding net moves its siblings by a picosecond or two.
set early_limit 7.0
set leaves {}
dict for {leaf corners} $offsets {
  dict for {corner values} $corners {
    if {[tcl::mathfunc::min {*}$values] < -$early_limit} {
      dict set leaves $leaf 1
    }
  }
}
set leaves [lsearch -all -inline -glob [lsort -dictionary [dict keys $leaves]] clkbuf_leaf_*]
utl::report "Leaf buffers with early port registers: [llength $leaves]"
if {![llength $leaves]} {
  return
}

set candidates {}
foreach threshold {R L SL} {
  foreach cell {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    set master [$db findMaster ${cell}_ASAP7_75t_$threshold]
    if {$master ne "NULL"} {
      lappend candidates $master
    }
  }
}

# Incremental global routing has to see the netlist change, so it starts first.
remove_fillers
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -start_incremental

# A delay cell goes in front of each such leaf. Its delay at each corner is measured from the
# cell's input, because the net that feeds it loses its extracted parasitics when its
# connection changes and the arrival there is then only approximate.
set delays {}
set inserted {}
foreach leaf $leaves {
  set leaf_inst [$block findInst $leaf]
  foreach probe [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/Y]] -filter "direction == input"] {
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $probe]]]} break
  }
  set input_before [arrival_at [get_pins $leaf/A]]
  set probe_before [arrival_at $probe]

  set count [llength $inserted]
  lassign [$leaf_inst getLocation] x y
  set buffer [sta::sta_to_db_inst [insert_buffer \
    -buffer_cell [lindex [get_lib_cells */[[lindex $candidates 0] getName]] 0] -load_pins [get_pins $leaf/A] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_port_delay_$count -net_name clock_port_delay_net_$count]]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  lappend inserted $buffer
  set drift [dict map {corner time} [arrival_at [get_pins [$buffer getName]/A]] {
    format %.1f [expr {($time - [dict get $input_before $corner]) * 1e12}]
  }]
  utl::report "Input of $leaf moved by $drift ps once its net changed"

  foreach master $candidates {
    $buffer swapMaster $master
    set input_after [arrival_at [get_pins [$buffer getName]/A]]
    set probe_after [arrival_at $probe]
    dict for {corner time} $probe_after {
      set delay [expr {(($time - [dict get $input_after $corner]) \
        - ([dict get $probe_before $corner] - [dict get $input_before $corner])) * 1e12}]
      dict set delays $leaf [$master getName] $corner $delay
    }
  }
}

# The delayed registers move the mean, so the cells are chosen twice, the second time about
# the mean that the first choice gives.
set register_count [dict size [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]]
set shift [dict map {corner values} [dict get $offsets [lindex $leaves 0]] {expr {0.0}}]
foreach pass {1 2} {
  set choice {}
  set moved [dict map {corner value} $shift {expr {0.0}}]
  foreach leaf $leaves {
    set best ""
    set best_error 0.0
    dict for {name corners} [dict get $delays $leaf] {
      set error 0.0
      dict for {corner delay} $corners {
        foreach value [dict get $offsets $leaf $corner] {
          set error [expr {max($error, abs($value + $delay - [dict get $shift $corner]))}]
        }
      }
      if {$best eq "" || $error < $best_error} {
        set best $name
        set best_error $error
      }
    }
    dict set choice $leaf $best
    set loads [llength [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/Y]] -filter "direction == input"]]
    dict for {corner delay} [dict get $delays $leaf $best] {
      dict set moved $corner [expr {[dict get $moved $corner] + $loads * $delay / $register_count}]
    }
  }
  set shift $moved
}
foreach leaf $leaves buffer $inserted {
  $buffer swapMaster [$db findMaster [dict get $choice $leaf]]
}
dict for {leaf name} $choice {
  set ranges {}
  dict for {corner delay} [dict get $delays $leaf $name] {
    set values [lmap value [dict get $offsets $leaf $corner] {expr {$value + $delay - [dict get $shift $corner]}}]
    lappend ranges [format "%s %.1f to %.1f ps" $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  utl::report "Ahead of $leaf: $name, [join $ranges {, }]"
}

# only the new delay cells may move
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $inserted $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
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
set route_command [list detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_port_skew.rpt -verbose 1]
set attempts 0
while {[catch {tee -variable route_log $route_command} message]} {
  if {![regexp {Pin (\S+) does not have access point} $route_log -> pin_name] || [incr attempts] > 5} {
    error "Port skew routing failed: $message"
  }
  set separator [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$separator - 1}]]]
  set net [[$inst findITerm [string range $pin_name [expr {$separator + 1}] end]] getNet]
  utl::warn FLW 953 "Routing again with the wires of [$net getName] removed"
  odb::dbWire_destroy [$net getWire]
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
