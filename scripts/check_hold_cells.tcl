set limit 1000
set failed 0

proc result {passed what figures} {
  global failed
  if {$passed} {
    puts "PASS $what: $figures"
  } else {
    puts "FAIL $what: $figures"
    set failed 1
  }
}

if {![info exists ::env(HOLD_TOP_ODB)] || ![file exists $::env(HOLD_TOP_ODB)]} {
  result 0 "xpc_top hold delay cells" "no top database at [expr {[info exists ::env(HOLD_TOP_ODB)] ? $::env(HOLD_TOP_ODB) : {HOLD_TOP_ODB (unset)}}]"
  exit 1
}
read_db $::env(HOLD_TOP_ODB)
set block [ord::get_db_block]

# a bad case from tests/cases may change the design in memory
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

# Hold delay cells are the buffers of repair_timing's hold repair (hold<n>), the flow's cells on
# input nets (input_hold_<n>), those of the top's ECO (eco_hold_<n>), and any other delay cell
# (HB1xp67 to HB4xp67) off the clock network.
proc is_hold_cell {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(eco_|input_)?hold_?[0-9]+$} $name]} {
    return 1
  }
  return [expr {[regexp {^HB[1-4]xp67_} $master] && ![regexp {^(ring_)?clk_} $name]}]
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [regexp {^(BUF|HB)} [$master getName]]
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# what a cell's path reaches through buffers, delay cells and inverters: a lane pin, an output
# port or a spine cell
proc sink {inst} {
  for {set steps 0} {$steps < 100} {incr steps} {
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    if {$output eq ""} {
      return "nothing"
    }
    set net [$output getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        regsub {\[.*$} [$bterm getName] {} base
        return "port $base"
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} {
        regsub {\[.*$} [[$iterm getMTerm] getName] {} base
        return "lane pin $base"
      }
      if {![is_repeater $load] && ![string match INV* [[$load getMaster] getName]]} {
        return [expr {[[$load getMaster] isSequential] ? "spine registers" : "spine logic"}]
      }
      set next $load
    }
    if {$next eq ""} {
      return "nothing"
    }
    set inst $next
  }
  return "nothing"
}

# The bit behind a cell: the port, lane pin or spine cell found by walking back through
# buffers and delay cells, as {group bit}.
proc source_bit {inst} {
  for {set steps 0} {$steps < 100} {incr steps} {
    set input [single_input $inst]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return {}
    }
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set name [$bterm getName]
        switch -regexp -- $name {
          {^sym_(valid|data)} { return [list "sym_valid/sym_data" $name] }
          {^err_data} { return [list "err_data" $name] }
          {^rxd_in} { return [list "rxd_in" $name] }
          {^ring_in_} { return [list "ring_in_*" $name] }
          {^scan_in} { return [list "scan_in" $name] }
          default { return [list "other ports" $name] }
        }
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set previous [$driver getInst]
    if {[[$previous getMaster] isBlock]} {
      set pin [[$driver getMTerm] getName]
      regsub {\[.*$} $pin {} base
      return [list "lane pin $base" "[$previous getName]/$pin"]
    }
    if {![is_repeater $previous]} {
      set kind [expr {[[$previous getMaster] isSequential] ? "spine registers" : "spine logic"}]
      return [list "$kind to [sink $inst]" [$previous getName]]
    }
    set inst $previous
  }
  return {}
}

set hold_cells {}
set listing {}
set by_group {}
set by_bit {}
set by_type {}
set untraced {}
set placed 0
set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr kinds "lane partitions" 1
    continue
  }
  if {![$inst isPlaced] || [string match {CORE_SPACER} [$master getType]] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_ANTENNACELL}
      || [regexp {^(TAPCELL|FILLER|DECAP|FILLERxp)} [$master getName]]} {
    continue
  }
  incr placed
  set name [$inst getName]
  if {[is_hold_cell $inst]} {
    lappend hold_cells $inst
    dict incr by_type [$master getName] 1
    set found [source_bit $inst]
    if {![llength $found]} {
      lappend untraced $name
      continue
    }
    lassign $found group bit
    if {$group eq "other ports"} {
      set group "other ports ($bit)"
    }
    dict incr by_group $group 1
    dict incr by_bit "$group,$bit" 1
    lappend listing [join [list $name [$master getName] $group $bit] \t]
    dict incr kinds "hold delay cells" 1
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    dict incr kinds "port buffers" 1
  } elseif {[regexp {^((ring_)?clk_|clkbuf_|clkload)} $name]} {
    dict incr kinds "clock network" 1
  } elseif {[$master isSequential]} {
    dict incr kinds "registers" 1
  } elseif {[regexp {^(place|wire|load_slew|eco_slew_|split|rebuffer|fanout|max_cap|max_length)} $name]} {
    dict incr kinds "repeaters" 1
  } elseif {[string match TIE* [$master getName]]} {
    dict incr kinds "tie cells" 1
  } else {
    dict incr kinds "logic" 1
  }
}

if {$placed == 0 || ![dict exists $kinds "lane partitions"] || ![dict exists $kinds "registers"]} {
  result 0 "xpc_top hold delay cells" "nothing to count in $::env(HOLD_TOP_ODB): $placed placed cells, [dict get [dict merge {{lane partitions} 0} $kinds] {lane partitions}] lane partitions"
  exit 1
}

# cells per bit
set per_bit [dict create 1 0 2 0 3+ 0]
dict for {key cells} $by_bit {
  dict incr per_bit [expr {$cells >= 3 ? "3+" : $cells}] 1
}

puts "placed cells: $placed, [join [lmap {kind cells} [lsort -stride 2 -index 0 $kinds] {format "%d %s" $cells $kind}] {, }]"
puts "hold delay cells by type: [join [lmap {type cells} [lsort -stride 2 -index 0 $by_type] {format "%d %s" $cells $type}] {, }]"
puts "hold delay cells per bit: [dict size $by_bit] bits, [join [lmap {cells bits} $per_bit {format "%d with %s" $bits $cells}] {, }]"
foreach {group cells} [lsort -stride 2 -index 0 $by_group] {
  set bits [llength [dict keys $by_bit "$group,*"]]
  puts "hold delay cells on $group: $cells on $bits bits"
}

# one line per cell (name, type, group, bit) where a listing is asked for
if {[info exists ::env(HOLD_CELLS_LIST)] && $::env(HOLD_CELLS_LIST) ne ""} {
  set channel [open $::env(HOLD_CELLS_LIST) w]
  puts $channel [join $listing \n]
  close $channel
}

set total [llength $hold_cells]
set groups [join [lmap {group cells} [lsort -stride 2 -index 0 $by_group] {format "%s %d" $group $cells}] {, }]
if {[llength $untraced]} {
  result 0 "xpc_top hold delay cells" "$total, [llength $untraced] not traced to a port, lane pin or spine cell (first [lindex $untraced 0]); $groups"
} else {
  result [expr {$total <= $limit}] "xpc_top hold delay cells" "$total (at most $limit): $groups"
}

exit $failed
