# Clock branches of the spine and their distance from the lanes' registers, read on the timing
# as loaded. Each branch is a delay chain from its tap (cells named CLOCK_BRANCH_delay_N) to the
# spine's registers of one row, strip or ring root.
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

# register clock pins below a net, through buffers and inverters
proc clock_sinks {net} {
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(BUF|HB|INV|CKINV)} [get_property $cell ref_name]]} {
      # the tree builder's dummy loads leave their outputs open, which reads as a NULL net
      set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      if {[llength $output] && $output ne "NULL"} {
        lappend sinks {*}[clock_sinks $output]
      }
    } else {
      lappend sinks $pin
    }
  }
  return $sinks
}

# spine registers at the block's ports and at the lanes' pins
proc port_registers {} {
  set found {}
  set searches {
    endpoint {-from {sym_* err_data* rxd_in* scan_in* ring_in_*}}
    endpoint {-through {u_lane*/dac_code* u_lane*/ring_out_* u_lane*/scan_out*}}
    startpoint {-to {rxd_out* scan_out* ring_out_*}}
    startpoint {-through {u_lane*/sym_* u_lane*/err_in* u_lane*/ring_in_* u_lane*/scan_in*}}
  }
  foreach {point search} $searches {
    lassign $search option patterns
    set objects [expr {$option eq "-through" ? [get_pins $patterns] : [get_ports $patterns]}]
    foreach path_end [find_timing_paths $option $objects -path_delay max -group_path_count 100000] {
      set pin [get_property $path_end $point]
      if {![get_property $pin is_port]} {
        dict set found [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  return $found
}

# {clock branch} -> chain cells from the tap onwards
proc branch_chains {} {
  set chains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clk|ring_clk)_([a-z0-9]+)_delay_([0-9a-z]+)$} [$inst getName] -> clock branch index]} {
      if {$index eq "eco"} {
        set index 1e9
      }
      dict lappend chains [list $clock $branch] [list $index $inst]
    }
  }
  return $chains
}

# the chain's cells in order, where the release ECO's added cell stands ahead of the last
proc chain_cells {entries} {
  set ordered [lmap entry [lsort -real -index 0 $entries] {lindex $entry 1}]
  if {[string match *_delay_eco [[lindex $ordered end] getName]]} {
    set ordered [linsert [lrange $ordered 0 end-1] end-1 [lindex $ordered end]]
  }
  return $ordered
}

# the branch's port register clock pins
proc branch_pins {clock branch registers} {
  lmap pin [clock_sinks [get_nets ${clock}_$branch]] {
    expr {[dict exists $registers [get_full_name [get_cells -of_objects $pin]]] ? $pin : [continue]}
  }
}

# {corner {earliest latest}}: the branch's pins against the lanes' mean arrival, in s
proc branch_offsets {pins clock} {
  set reference [lane_mean $clock]
  set offsets {}
  foreach corner {slow fast} {
    set times [lmap pin $pins {expr {[arrival $pin $clock $corner] - [dict get $reference $corner]}}]
    dict set offsets $corner [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return $offsets
}

# worst distance of the branch's pins from the lanes' mean arrival at either corner, in s
proc branch_error {pins clock} {
  set worst 0.0
  dict for {corner range} [branch_offsets $pins $clock] {
    foreach offset $range {
      set worst [expr {max($worst, abs($offset))}]
    }
  }
  return $worst
}

proc format_offsets {offsets} {
  join [lmap corner {slow fast} {
    lassign [dict get $offsets $corner] earliest latest
    format "%s %+.1f to %+.1f ps" $corner [expr {$earliest * 1e12}] [expr {$latest * 1e12}]
  }] ", "
}
