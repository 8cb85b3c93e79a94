source scripts/flat_load.tcl
set limit [sta::time_ui_sta 30.0]

# The port registers are the first behind the data inputs and the last ahead of the outputs,
# wherever they sit, so the lanes' output registers count as well.
set registers {}
set inputs [get_ports {sym_valid sym_data* err_data* rxd_in* ring_in_*}]
set outputs [get_ports {rxd_out* dac*_code* ring_out_*}]
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  if {![get_property $pin is_port]} {
    dict set registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_property $end startpoint]
  if {![get_property $pin is_port]} {
    dict set registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# registers behind each lane's input pins and ahead of its output pins, and the spine's
# registers at the other end
set lane_registers {}
set spine_registers {}
foreach lane $lanes {
  foreach end [find_timing_paths -through [get_pins "$lane/sym_* $lane/err_in* $lane/ring_in_*"] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1] {
    dict set lane_registers [get_full_name [get_cells -of_objects [get_property $end endpoint]]] $lane
    set start [get_property $end startpoint]
    if {![get_property $start is_port]} {
      dict set spine_registers [get_full_name [get_cells -of_objects $start]] 1
    }
  }
  foreach end [find_timing_paths -through [get_pins "$lane/dac_code* $lane/ring_out_*"] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1] {
    dict set lane_registers [get_full_name [get_cells -of_objects [get_property $end startpoint]]] $lane
    set finish [get_property $end endpoint]
    if {![get_property $finish is_port]} {
      dict set spine_registers [get_full_name [get_cells -of_objects $finish]] 1
    }
  }
}

set latencies [::clock_arrival::latencies {fakeregfile_128x64}]
dict for {clock pins} $latencies {
  set all {}
  set ports {}
  dict for {pin corners} $pins {
    set latency [lindex [dict values $corners] 0]
    lappend all $latency
    if {[dict exists $registers [sta::get_full_name [$pin instance]]]} {
      lappend ports [list $latency [sta::get_full_name $pin]]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set earliest [tcl::mathfunc::min {*}$all]
  set latest [tcl::mathfunc::max {*}$all]
  set figures "insertion delay [ps $mean] ps on average over [llength $all] registers, [ps $earliest] to [ps $latest] ps, skew [ps [expr {$latest - $earliest}]] ps"
  if {![llength $ports]} {
    result 0 "$clock port registers at $corner" "none found; $figures"
    continue
  }
  set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $ports {list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]}]] 0]
  set outside [llength [lmap entry $ports {expr {abs([lindex $entry 0] - $mean) > $limit ? 1 : [continue]}}]]
  result [expr {$outside == 0}] "$clock port registers at $corner" \
    "[llength $ports] registers, $outside beyond [ps $limit] ps of the mean, worst [lindex $worst 1] at [ps [lindex $worst 0]] ps; $figures"
}

# The block's clock latency, the mean arrival over every register of a clock, stays within
# 560 ps at SS and 315 ps at FF for clk, and within release 1.1's 520.1 ps and 303.1 ps for ring_clk.
set latency_limits {clk {SS 560.0 FF 315.0} ring_clk {SS 520.1 FF 303.1}}
dict for {clock pins} $latencies {
  set all [lmap {pin corners} $pins {lindex [dict values $corners] 0}]
  if {![dict exists $latency_limits $clock $corner] || ![llength $all]} {
    result 0 "$clock mean arrival at $corner" "no limit or no register"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set latency_limit [sta::time_ui_sta [dict get $latency_limits $clock $corner]]
  result [expr {$mean <= $latency_limit}] "$clock mean arrival at $corner" \
    "[ps $mean] ps over [llength $all] registers, at most [ps $latency_limit] ps"
}

# Each level holds its own share of the window: a lane's port registers stay within 18 ps of
# that lane's mean, and each lane's mean and the spine's registers at the block's ports and
# at the lanes' pins within 12 ps of the mean of the whole block.
set lane_share [sta::time_ui_sta 18.0]
set top_share [sta::time_ui_sta 12.0]
dict for {clock pins} $latencies {
  set all {}
  set by_lane {}
  dict for {pin corners} $pins {
    set latency [lindex [dict values $corners] 0]
    lappend all $latency
    set name [sta::get_full_name [$pin instance]]
    set lane [lindex [split $name /] 0]
    if {[lsearch -exact $lanes $lane] >= 0} {
      dict lappend by_lane $lane $latency
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]

  set lane_worst 0.0
  set lane_worst_name ""
  set top_worst 0.0
  set top_worst_name ""
  foreach lane $lanes {
    if {![dict exists $by_lane $lane]} continue
    set times [dict get $by_lane $lane]
    set lane_mean($lane) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set offset [expr {abs($lane_mean($lane) - $mean)}]
    if {$offset > $top_worst} {
      set top_worst $offset
      set top_worst_name "mean of $lane"
    }
  }
  dict for {pin corners} $pins {
    set latency [lindex [dict values $corners] 0]
    set name [sta::get_full_name [$pin instance]]
    if {[dict exists $lane_registers $name]} {
      set lane [dict get $lane_registers $name]
      set offset [expr {abs($latency - $lane_mean($lane))}]
      if {$offset > $lane_worst} {
        set lane_worst $offset
        set lane_worst_name $name
      }
    } elseif {([dict exists $registers $name] || [dict exists $spine_registers $name])
        && [lsearch -exact $lanes [lindex [split $name /] 0]] < 0} {
      set offset [expr {abs($latency - $mean)}]
      if {$offset > $top_worst} {
        set top_worst $offset
        set top_worst_name $name
      }
    }
  }
  if {$lane_worst_name eq ""} {
    result 0 "$clock lane share at $corner" "no port register of a lane found"
  } else {
    result [expr {$lane_worst <= $lane_share}] "$clock lane share at $corner" \
      "worst $lane_worst_name at [ps $lane_worst] ps from its lane's mean, at most [ps $lane_share] ps"
  }
  result [expr {$top_worst <= $top_share}] "$clock top share at $corner" \
    "worst $top_worst_name at [ps $top_worst] ps from the block's mean, at most [ps $top_share] ps"
}

exit $failed
