set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# source port of a clock net through tree buffers, empty behind a clock gate
proc clock_source {net} {
  while {[llength [$net getBTerms]] == 0} {
    set inst [driver $net]
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# The tree builder puts a buffer of its own ahead of the register tree's root when it parts the
# registers from the clock gates. It drives only that root and adds a stage to every register, so
# it is taken out.
foreach inst [$block getInsts] {
  if {![string match clkbuf_regs_* [$inst getName]]} continue
  set out [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$out getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || [llength [$out getBTerms]]} continue
  set root [lindex $loads 0]
  $root disconnect
  $root connect [[$inst findITerm A] getNet]
  utl::report "Removed [$inst getName] ([[$inst getMaster] getName]) ahead of [[$root getInst] getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

# leaf buffers of clk that drive registers without a clock gate
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[clock_source $net] eq "clk"} {
    dict set leaves [driver $net] 1
  }
}
set leaves [dict keys $leaves]

# Every SRAM clock pin gets a buffer of its own, hung on the register tree one level above
# the nearest leaf buffer. The SRAMs are then clocked a little ahead of their registers, which
# eases the SRAMs' 50 ps input hold and the accumulator read, and costs only the write paths
# some of their 400 ps of slack.
set vt $::env(CLOCK_VT)
set sram_buffer [$db findMaster BUFx12_ASAP7_75t_$vt]
set offset [expr {int(1.5 * $dbu)}]

# centres of the M5 straps of VDD
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
    lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set straps [lsort -integer -unique $straps]

set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [$inst getBBox]
  foreach pin_name {rclk wclk} {
    set pin [[$inst findITerm $pin_name] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest ""
    set best 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    set branch [[$nearest findITerm A] getNet]
    set parent [driver $branch]
    if {$parent ne "" && [string match BUF* [[$parent getMaster] getName]]} {
      set branch [[$parent findITerm A] getNet]
    }

    set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_buffer_$count"]
    [$buffer findITerm A] connect $branch
    set net [odb::dbNet_create $block "sram_clock_$count"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$inst findITerm $pin_name] connect $net

    # The buffer stands on the first VDD strap of the channel that the pins face. At the row
    # end beside the macro, two of these buffers drew their current over 4 um of cell rail and
    # dropped the supply by 1.3%.
    if {$pin_x < ([$macro xMin] + [$macro xMax]) / 2} {
      set limit [expr {[$macro xMin] - $offset}]
      set strap [lindex [lmap x $straps {expr {$x < $limit ? $x : [continue]}}] end]
    } else {
      set limit [expr {[$macro xMax] + $offset}]
      set strap [lindex [lmap x $straps {expr {$x > $limit ? $x : [continue]}}] 0]
    }
    $buffer setLocation [expr {$strap - [$sram_buffer getWidth] / 2}] $pin_y
    $buffer setPlacementStatus PLACED
    incr count
  }
}
utl::report "SRAM clocks: $count buffers on the register tree of clk"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl

# registers that a port reaches or that reach a port
set port_registers {}
set inputs [get_ports {sym_* err_in* scan_in*}]
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]] 1
}
foreach path_end [find_timing_paths -to [get_ports {dac_code* scan_out*}] -path_delay max -group_path_count 100000] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]] 1
}

# largest distance of a port register of clk from the mean arrival at either corner, in ps
proc port_skew {port_registers} {
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set sums {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend sums $corner $time
    }
  }
  set worst 0.0
  dict for {corner times} $sums {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict for {pin corners} $pins {
      if {![dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} continue
      set worst [expr {max($worst, abs([dict get $corners $corner] - $mean))}]
    }
  }
  return [expr {$worst * 1e12}]
}

# The tree builder balances the clock gates' tree against the register tree only roughly, and
# the 1,920 history registers behind the gates pull the mean arrival away from the port
# registers. A delay buffer at the root of either tree moves them back. Of the sizes tried at
# both roots, the one that brings the port registers nearest the mean is kept.
proc tree_path {net} {
  set path {}
  while {[llength [$net getBTerms]] == 0} {
    set inst [driver $net]
    lappend path $inst
    set net [[$inst findITerm A] getNet]
  }
  return $path
}

set gate_path {}
set register_path {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$gate_path eq "" && [string match ICG* $master]} {
    set gate_path [tree_path [[$inst findITerm CLK] getNet]]
  }
  if {$register_path eq "" && [string match SDFH* $master] && [string match sym_own_p1* [$inst getName]]} {
    set register_path [tree_path [[$inst findITerm CLK] getNet]]
  }
}

# the buffer just below the point where the two trees part
set roots {}
foreach path [list $gate_path $register_path] other [list $register_path $gate_path] {
  set below ""
  foreach inst $path {
    if {[lsearch -exact $other $inst] >= 0} break
    set below $inst
  }
  if {$below ne ""} {
    lappend roots $below
  }
}

set best_skew [port_skew $port_registers]
set best_root ""
set best_master ""
utl::report [format "Port registers up to %.1f ps from the mean arrival of clk" $best_skew]
foreach root $roots {
  set root_net [[$root findITerm A] getNet]
  set delay [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$vt] tree_delay]
  set delayed [odb::dbNet_create $block tree_delay_out]
  $delayed setSigType CLOCK
  [$root findITerm A] disconnect
  [$delay findITerm A] connect $root_net
  [$delay findITerm Y] connect $delayed
  [$root findITerm A] connect $delayed
  lassign [$root getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  foreach size {2 3 4 4f 6f 8 12} {
    $delay swapMaster [$db findMaster BUFx${size}_ASAP7_75t_$vt]
    estimate_parasitics -placement
    set skew [port_skew $port_registers]
    utl::report [format "Port registers up to %.1f ps from the mean with BUFx%s ahead of %s" $skew $size [$root getName]]
    if {$skew < $best_skew} {
      set best_skew $skew
      set best_root $root
      set best_master [$delay getMaster]
    }
  }
  [$root findITerm A] disconnect
  [$root findITerm A] connect $root_net
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $delayed
}

if {$best_root ne ""} {
  set root_net [[$best_root findITerm A] getNet]
  set delay [odb::dbInst_create $block $best_master clock_tree_delay]
  set delayed [odb::dbNet_create $block clock_tree_delay_out]
  $delayed setSigType CLOCK
  [$best_root findITerm A] disconnect
  [$delay findITerm A] connect $root_net
  [$delay findITerm Y] connect $delayed
  [$best_root findITerm A] connect $delayed
  lassign [$best_root getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  utl::report [format "Kept [$best_master getName] ahead of %s, port registers up to %.1f ps from the mean" [$best_root getName] $best_skew]
}
estimate_parasitics -placement

# A buffer at each clock pin drives the tree's roots, which the tree builder places up to
# 70 um inside. The top then drives one buffer input at the pin, not the wire to the roots,
# which neither level's timing would see whole.
foreach clock {clk ring_clk} {
  set port_net [$block findNet $clock]
  set pin [lindex [[lindex [$port_net getBTerms] 0] getBPins] 0]
  set box [$pin getBBox]
  set entry_master [$db findMaster BUFx12_ASAP7_75t_$vt]
  set entry [odb::dbInst_create $block $entry_master "${clock}_entry_buffer"]
  set entry_net [odb::dbNet_create $block "${clock}_entry"]
  $entry_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $entry_net
  }
  [$entry findITerm A] connect $port_net
  [$entry findITerm Y] connect $entry_net
  set x [expr {min([$box xMin], [[$block getCoreArea] xMax] - [$entry_master getWidth])}]
  $entry setLocation $x [$box yMin]
  $entry setPlacementStatus PLACED
}
estimate_parasitics -placement

source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# Port budgets count from the mean arrival at the registers, which is known only now.
set ::clock_tree_built 1
read_sdc $::env(LANE_FLOW_SDC)

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
utl::report [format "Port registers up to %.1f ps from the mean arrival of clk after repair" [port_skew $port_registers]]
report_worst_slack -max
report_worst_slack -min
