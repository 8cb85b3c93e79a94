# The tree builder can hang a register that it left out of its clusters on a branch buffer, a
# stage above the rest of its tree (one register of the south strip, 32 ps early at SS). Such a
# register moves to the nearest leaf buffer of the same tree.
set block [ord::get_db_block]
set moved 0
foreach leaf_net $::clock_leaf_nets {
  set leaves {}
  set strays {}
  set nets [list [$block findNet $leaf_net]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]]} {
        set below [[$inst findITerm Y] getNet]
        if {$below ne "NULL"} {
          lappend nets $below
        }
        if {[string match clkbuf_leaf_* [$inst getName]]} {
          lappend leaves $inst
        }
      } elseif {[[$inst getMaster] isSequential] && [string match clkbuf_* $driver] && ![string match clkbuf_leaf_* $driver]} {
        lappend strays $iterm
      }
    }
  }
  if {![llength $leaves]} continue
  foreach iterm $strays {
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    incr moved
  }
}
utl::report "Registers moved from branch buffers to leaf buffers: $moved"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_arrivals.tcl]
report_arrivals "Clock tree"
source [file join [file dirname [info script]] clock_balance.tcl]
report_arrivals "Balanced"

# Port budgets count from the mean arrival at the registers, which is known only now.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)

repair_timing_helper -setup

# Input delays count from a reference register's clock with no credit for the path it shares
# with the capturing register, so every input port register needs hold delay for the derate on
# the clock tree. Each net from an input first gets one delay cell sized to its need, and the
# resizer then mends what is left with buffers and the RVT delay cells up to HB3xp67.
source [file join [file dirname [info script]] hold_inputs.tcl]
estimate_parasitics -placement
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R}]
repair_timing_helper -hold -max_buffer_percent 40
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_arrivals "After repair"
report_worst_slack -max
report_worst_slack -min
