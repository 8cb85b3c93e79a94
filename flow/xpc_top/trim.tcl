source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_trim_source.odb 6_0_trim_source.sdc

# loaded as the release's ECO loads its source: parasitics, the flow's SDC, parasitics again
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_trim_source.spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_trim_source.spef
}
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] branches.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

proc timing_summary {} {
  format "setup %.1f ps at slow, hold %.1f ps at slow and %.1f ps at fast" \
    [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]
}
utl::report "Before the trim: [timing_summary]"

# Only the threshold voltage of a chain's last two cells changes. The three flavors of a cell
# share its footprint, pins and pin shapes, so no wire moves and the extracted parasitics stay
# valid for the reading below.
set trim_depth 2
proc flavors {master} {
  global db
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem]} {
    return [list $master]
  }
  lmap vt {R L SL} {$db findMaster $stem$vt}
}

# every combination of flavors of the given cells
proc combinations {cells} {
  set result {{}}
  foreach cell $cells {
    set longer {}
    foreach partial $result {
      foreach master [flavors [$cell getMaster]] {
        lappend longer [concat $partial [list $master]]
      }
    }
    set result $longer
  }
  return $result
}

proc master_names {cells} {
  join [lmap cell $cells {[$cell getMaster] getName}]
}

# A branch takes the combination with the least distance at either corner. Ties keep the
# release's masters, so that a branch already at its best is left alone.
set registers [port_registers]
set swaps {}
set trimmable 0
dict for {key entries} [branch_chains] {
  lassign $key clock branch
  set cells [chain_cells $entries]
  set pins [branch_pins $clock $branch $registers]
  if {![llength $pins]} continue
  set candidates [lrange $cells end-[expr {$trim_depth - 1}] end]
  incr trimmable [llength $candidates]
  set release [lmap cell $candidates {$cell getMaster}]
  set held [lmap cell $candidates {$cell isDoNotTouch}]
  foreach cell $candidates {
    $cell setDoNotTouch 0
  }
  set before [branch_offsets $pins $clock]
  set best [branch_error $pins $clock]
  set keep $release

  foreach choice [combinations $candidates] {
    foreach cell $candidates master $choice {
      $cell swapMaster $master
    }
    set error [branch_error $pins $clock]
    if {$error < $best - 1e-14} {
      set best $error
      set keep $choice
    }
  }
  foreach cell $candidates master $keep from $release touch $held {
    $cell swapMaster $master
    $cell setDoNotTouch $touch
    if {$master ne $from} {
      lappend swaps [list [$cell getName] [$from getName] [$master getName]]
      utl::report "Swap [$cell getName]: [$from getName] -> [$master getName]"
    }
  }
  set after [branch_offsets $pins $clock]
  utl::report [format "%s branch %s: %d port registers, before %s; after %s; worst %.1f ps with %s" \
    $clock $branch [llength $pins] [format_offsets $before] [format_offsets $after] [expr {$best * 1e12}] \
    [master_names $cells]]
}
utl::report "Chain cells that may swap: $trimmable; swapped: [llength $swaps]"
utl::report "After the trim: [timing_summary]"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
