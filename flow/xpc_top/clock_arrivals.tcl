source [file join [file dirname [info script]] lane_clock.tcl]

# spine registers on port paths
set ::port_registers {}
foreach path_end [find_timing_paths -from [get_ports {sym_* err_data* rxd_in* scan_in*}] -path_delay max -group_path_count 100000] {
  dict set ::port_registers [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]] 1
}
foreach path_end [find_timing_paths -to [get_ports {rxd_out* scan_out*}] -path_delay max -group_path_count 100000] {
  dict set ::port_registers [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]] 1
}

# Mean clk arrival at the spine's registers and at the lanes' registers (clock pin, insertion
# delay of the views and the pin slew's share), and the port registers' largest distance from the spine's mean,
# at each corner, in ps.
proc clock_arrivals {} {
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set result {}
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $pins {
      lappend times [dict get $corners $corner]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst 0.0
    dict for {pin corners} $pins {
      if {![dict exists $::port_registers [get_full_name [get_cells -of_objects $pin]]]} continue
      set worst [expr {max($worst, abs([dict get $corners $corner] - $mean))}]
    }
    set lane_times {}
    for {set lane 0} {$lane < 8} {incr lane} {
      lappend lane_times [lane_register_arrival u_lane$lane clk $corner]
    }
    set lane_mean [expr {[tcl::mathop::+ {*}$lane_times] / 8}]
    dict set result $corner [list [expr {$mean * 1e12}] [expr {$worst * 1e12}] [expr {$lane_mean * 1e12}] \
      [expr {([tcl::mathfunc::max {*}$lane_times] - [tcl::mathfunc::min {*}$lane_times]) * 1e12}]]
  }
  return $result
}

proc report_arrivals {label} {
  dict for {corner figures} [clock_arrivals] {
    lassign $figures mean worst lane_mean lane_spread
    utl::report [format "%s, %s: spine mean %.1f ps, port registers within %.1f ps, lanes' registers %.1f ps (%+.1f, spread %.1f)" \
      $label $corner $mean $worst $lane_mean [expr {$lane_mean - $mean}] $lane_spread]
  }
}

