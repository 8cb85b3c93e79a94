# Each leaf's delay chain is lengthened until its registers meet the lanes' registers, which sit
# at the lane's clock pin plus the lane's insertion delay and its pin slew's share, and its last
# cell is then sized for the smaller of the two corners' errors.
# Path iterators read arrivals as they were last searched, so the timing is brought up to date
# after each change to the netlist.
proc mean_arrival {pins clock} {
  sta::worst_slack_cmd max
  set sums {slow 0.0 fast 0.0}
  foreach pin $pins {
    set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock]
    foreach corner {slow fast} {
      dict set sums $corner [expr {[dict get $sums $corner] + [dict get $times $corner]}]
    }
  }
  return [dict map {corner sum} $sums {expr {$sum / [llength $pins]}}]
}

proc lane_target {clock} {
  sta::worst_slack_cmd max
  set target {}
  foreach corner {slow fast} {
    set sum 0.0
    for {set lane 0} {$lane < 8} {incr lane} {
      set sum [expr {$sum + [lane_register_arrival u_lane$lane $clock $corner]}]
    }
    dict set target $corner [expr {$sum / 8}]
  }
  return $target
}

# register clock pins behind a net, through the tree's buffers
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

proc leaf_error {clock leaf} {
  set errors {}
  set target [lane_target $clock]
  dict for {corner time} [mean_arrival [dict get $::leaf_sinks $clock $leaf] $clock] {
    dict set errors $corner [expr {$time - [dict get $target $corner]}]
  }
  return $errors
}

proc add_delay {clock leaf} {
  set chain [dict get $::clock_chains $clock $leaf]
  set last [lindex $chain end]
  set leaf_net [[$last findITerm Y] getNet]
  lassign [$last getLocation] x y
  set inst [add_cell [$last getMaster] ${clock}_${leaf}_delay_[llength $chain] \
    [expr {$x + [[$last getMaster] getWidth] / 2}] $y]
  [$last findITerm Y] disconnect
  set net [drive $last ${clock}_${leaf}_chain_[llength $chain]]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $leaf_net
  lappend chain $inst
  dict set ::clock_chains $clock $leaf $chain
}

set trim_masters [lmap name $::env(CLOCK_TRIM_CELLS) {[ord::get_db] findMaster $name}]
set ::leaf_sinks {}
dict for {clock leaves} $::clock_chains {
  dict for {leaf chain} $leaves {
    dict set ::leaf_sinks $clock $leaf [clock_sinks [get_nets ${clock}_$leaf]]
    set first [lindex $chain 0]
    sta::worst_slack_cmd max
    set step [expr {[dict get [::clock_arrival::at_vertex [lindex [[get_pins [$first getName]/Y] vertices] 0] rise] $clock slow] \
      - [dict get [::clock_arrival::at_vertex [lindex [[get_pins [$first getName]/A] vertices] 0] rise] $clock slow]}]
    set missing [expr {-[dict get [leaf_error $clock $leaf] slow]}]
    for {set count [expr {int(ceil($missing / $step))}]} {$count > 0} {incr count -1} {
      add_delay $clock $leaf
    }
    estimate_parasitics -placement

    set last [lindex [dict get $::clock_chains $clock $leaf] end]
    set best ""
    foreach master $trim_masters {
      $last swapMaster $master
      set errors [leaf_error $clock $leaf]
      set worst [expr {max(abs([dict get $errors slow]), abs([dict get $errors fast]))}]
      if {$best eq "" || $worst < [lindex $best 0]} {
        set best [list $worst $master $errors]
      }
    }
    $last swapMaster [lindex $best 1]
    utl::info FLW 713 [format "%s leaf %s: %d delay cells, last %s, %+.1f ps at slow and %+.1f ps at fast from the lanes' registers" \
      $clock $leaf [llength [dict get $::clock_chains $clock $leaf]] [[lindex $best 1] getName] \
      [expr {[dict get [lindex $best 2] slow] * 1e12}] [expr {[dict get [lindex $best 2] fast] * 1e12}]]
  }
}

# supplies of the chains, before they become dont_touch
global_connect
dict for {clock leaves} $::clock_chains {
  dict for {leaf chain} $leaves {
    set_dont_touch [lmap inst $chain {get_cells [$inst getName]}]
  }
}
estimate_parasitics -placement
