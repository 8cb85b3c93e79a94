# ORFS sources hooks inside a procedure, and these are shared with the procedures below.
global dbu spine_x branch_y hops trunk_master stage_master tap_master delay_master

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set stage_master [[ord::get_db] findMaster $::env(CLOCK_STAGE_CELL)]
set tap_master [[ord::get_db] findMaster $::env(CLOCK_TAP_CELL)]
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
set hops $::env(CLOCK_BRANCH_HOPS)

# spine centre and branch point, midway between rows 1 and 2
set spine_x [expr {([[[$block findInst u_lane0] getBBox] xMax] + [[[$block findInst u_lane1] getBBox] xMin]) / 2}]
set branch_y [expr {([[[$block findInst u_lane4] getBBox] yMax] + [[[$block findInst u_lane2] getBBox] yMin]) / 2}]

proc region_centre_y {name} {
  foreach region [[ord::get_db_block] getRegions] {
    if {[$region getName] eq $name} {
      set box [lindex [$region getBoundaries] 0]
      return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  utl::error FLW 710 "no region $name for a clock leaf"
}

# A cell joins the fence that it is placed in, because a fence keeps out every cell outside its group.
proc add_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {($y / $row_height) * $row_height}]
  $inst setPlacementStatus PLACED
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
      }
    }
  }
  return $inst
}

proc drive {inst net_name} {
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Stages at equal spacing along a path of waypoints, from its start. Returns {x y} of each.
proc stage_points {waypoints count} {
  set length 0
  for {set i 1} {$i < [llength $waypoints]} {incr i} {
    lassign [lindex $waypoints [expr {$i - 1}]] x0 y0
    lassign [lindex $waypoints $i] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set points {}
  for {set k 0} {$k <= $count} {incr k} {
    set left [expr {double($length) * $k / $count}]
    for {set i 1} {$i < [llength $waypoints]} {incr i} {
      lassign [lindex $waypoints [expr {$i - 1}]] x0 y0
      lassign [lindex $waypoints $i] x1 y1
      set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$left <= $piece || $i == [llength $waypoints] - 1} {
        set f [expr {$piece > 0 ? min(1.0, $left / $piece) : 0.0}]
        lappend points [list [expr {round($x0 + $f * ($x1 - $x0))}] [expr {round($y0 + $f * ($y1 - $y0))}]]
        break
      }
      set left [expr {$left - $piece}]
    }
  }
  return $points
}

# A branch of length L in n equal hops from the branch point to a tap at height D. Hops that
# turn back do so at a stage, so that every hop is as long as its wire. The hops away from the tap
# come first, and the length beyond |D| goes into a zigzag about the spine centre over the hops
# toward it, whose amplitude stays within the spine.
proc branch_path {x y offset length count} {
  set hop [expr {double($length) / $count}]
  set toward [expr {int(ceil((abs($offset) / $hop + $count) / 2.0 - 1e-9))}]
  set away [expr {$count - $toward}]
  set sign [expr {$offset > 0 ? 1 : -1}]
  set excess [expr {($toward - $away) * $hop - abs($offset)}]
  set amplitude [expr {$toward > 1 ? $excess / (2.0 * ($toward - 1)) : 0.0}]
  set points [list [list $x $y]]
  for {set k 0} {$k < $away} {incr k} {
    set y [expr {$y - $sign * $hop}]
    lappend points [list $x $y]
  }
  set x0 $x
  for {set k 1} {$k <= $toward} {incr k} {
    set next [expr {$k == $toward ? $x0 : $x0 + ($k % 2 ? 1 : -1) * $amplitude}]
    set y [expr {$y + $sign * ($hop - abs($next - $x))}]
    set x $next
    lappend points [list $x $y]
  }
  return $points
}

# The clock's own trunk, branches and taps. Lane pins hang on the row taps, and each group of
# spine registers hangs on a delay chain behind its tap, for the tree builder to finish.
proc build_clock {clock x_offset} {
  global dbu spine_x branch_y hops trunk_master stage_master tap_master delay_master
  set block [ord::get_db_block]
  set port [$block findBTerm $clock]
  set root [$port getNet]
  set x [expr {$spine_x + round($x_offset * $dbu)}]

  # leaves: the strips, the middle stages, and a tap at the height of each row's lane pins
  set leaves [dict create north [region_centre_y north] middle $branch_y south [region_centre_y south]]
  set lanes {}
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      regexp {u_lane(\d)} [$inst getName] -> lane
      dict lappend lanes row[expr {$lane / 2}] $iterm
    }
  }
  foreach row [lsort [dict keys $lanes]] {
    set sum 0
    foreach iterm [dict get $lanes $row] {
      set sum [expr {$sum + ([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    }
    dict set leaves $row [expr {$sum / [llength [dict get $lanes $row]]}]
  }

  # every register goes to the leaf nearest in height
  set registers {}
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set y [lindex [$inst getLocation] 1]
    set best ""
    dict for {leaf leaf_y} $leaves {
      if {$best eq "" || abs($y - $leaf_y) < abs($y - [dict get $leaves $best])} {
        set best $leaf
      }
    }
    dict lappend registers $best $iterm
  }
  foreach leaf [dict keys $leaves] {
    if {![dict exists $registers $leaf] && ![dict exists $lanes $leaf]} {
      dict unset leaves $leaf
    }
  }

  # Branches are as long as the farthest row's. The strips lie farther, so their taps stand at
  # that distance along the spine, and the tree below each strip's chain covers the rest.
  set length 0
  dict for {leaf leaf_y} $leaves {
    if {$leaf ni {north south}} {
      set length [expr {max($length, abs($leaf_y - $branch_y))}]
    }
  }
  set taps {}
  dict for {leaf leaf_y} $leaves {
    set offset [expr {$leaf_y - $branch_y}]
    dict set taps $leaf [expr {$branch_y + ($offset > 0 ? 1 : -1) * min(abs($offset), $length)}]
  }

  foreach iterm [$root getITerms] {
    $iterm disconnect
  }

  # trunk from the pin to the branch point, along the channel and then the spine
  set pin [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set margin [expr {round(1.0 * $dbu)}]
  set pin_x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set pin_y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
  set trunk [expr {abs($pin_x - $x) + abs($pin_y - $branch_y)}]
  set trunk_hops [expr {max(1, int(ceil($trunk / ($::env(CLOCK_TRUNK_HOP) * $dbu))))}]
  set net $root
  set stage 0
  foreach point [stage_points [list [list $pin_x $pin_y] [list $x $pin_y] [list $x $branch_y]] $trunk_hops] {
    set inst [add_cell $trunk_master ${clock}_trunk_buffer_$stage {*}$point]
    [$inst findITerm A] connect $net
    set net [drive $inst ${clock}_trunk_$stage]
    lappend ::clock_cells $inst
    lappend ::clock_trunk_nets $net
    lappend ::clock_wide_nets $net
    incr stage
  }
  set branch_net $net

  # matched branches, taps and delay chains
  dict for {leaf tap_y} $taps {
    set points [stage_points [branch_path $x $branch_y [expr {$tap_y - $branch_y}] $length $hops] $hops]
    set net $branch_net
    for {set stage 0} {$stage <= $hops} {incr stage} {
      set master [expr {$stage == $hops ? $tap_master : $stage_master}]
      set inst [add_cell $master ${clock}_${leaf}_buffer_$stage {*}[lindex $points $stage]]
      [$inst findITerm A] connect $net
      set net [drive $inst [expr {$stage == $hops ? "${clock}_${leaf}_tap" : "${clock}_${leaf}_$stage"}]]
      lappend ::clock_cells $inst
      lappend ::clock_trunk_nets $net
      if {$stage < $hops} {
        lappend ::clock_wide_nets $net
      }
    }
    if {[dict exists $lanes $leaf]} {
      foreach iterm [dict get $lanes $leaf] {
        $iterm connect $net
      }
    }
    if {[dict exists $registers $leaf]} {
      lassign [lindex $points end] tap_x tap_y
      set inst [add_cell $delay_master ${clock}_${leaf}_delay_0 $tap_x $tap_y]
      [$inst findITerm A] connect $net
      set net [drive $inst ${clock}_${leaf}]
      foreach iterm [dict get $registers $leaf] {
        $iterm connect $net
      }
      dict set ::clock_chains $clock $leaf [list $inst]
      lappend ::clock_leaf_nets [$net getName]
    }
    utl::info FLW 711 [format "%s leaf %s: tap at %.1f um, %d hops of %.1f um, %d lane pins, %d registers" $clock $leaf \
      [ord::dbu_to_microns $tap_y] $hops [ord::dbu_to_microns [expr {$length / $hops}]] \
      [expr {[dict exists $lanes $leaf] ? [llength [dict get $lanes $leaf]] : 0}] \
      [expr {[dict exists $registers $leaf] ? [llength [dict get $registers $leaf]] : 0}]]
  }
  utl::info FLW 712 [format "%s: trunk of %.1f um in %d hops, branch point at %.1f um, branches of %.1f um" $clock \
    [ord::dbu_to_microns $trunk] $trunk_hops [ord::dbu_to_microns $branch_y] [ord::dbu_to_microns $length]]
}

set ::clock_cells {}
set ::clock_trunk_nets {}
set ::clock_wide_nets {}
set ::clock_leaf_nets {}
set ::clock_chains {}
build_clock clk -1.5
build_clock ring_clk 1.5

# The trunks and branches are built and sized here, so repair leaves them as they are, and they
# route at double spacing. Their supplies are joined first, since global_connect passes over
# cells that are dont_touch. Double width left wide jogs that broke the rectangle rule on M2 to M6
# in detailed routing, and the taps keep the default rule, because the lanes' clock pins sit
# between symbol pins and wider wires there overflowed global routing.
global_connect
set_dont_touch [lmap inst $::clock_cells {get_cells [$inst getName]}]
set_dont_touch [lmap net $::clock_trunk_nets {get_nets [$net getName]}]
create_ndr -name clock_trunk -spacing {*2}
foreach net $::clock_wide_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
