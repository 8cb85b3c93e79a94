source scripts/flat_load.tcl

# routed clock wire lengths of each level, in um, by the net's name in that level
proc read_wires {file} {
  set lengths {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^drt:\s+(\S+)\s+([0-9.eE+-]+)\s+\d+} $line -> net length]} {
      dict set lengths [string map {\\ {}} $net] $length
    }
  }
  close $channel
  if {![dict size $lengths]} {
    error "no wire length read from $file"
  }
  return $lengths
}
set wires(top) [read_wires $::env(CLOCK_WIRES_TOP)]
set wires(lane) [read_wires $::env(CLOCK_WIRES_LANE)]

# level and name within the level
proc split_name {name} {
  if {[regexp {^(u_lane[0-9]+)/(.*)$} $name -> lane local]} {
    return [list lane $local $lane]
  }
  return [list top $name ""]
}

proc wire_length {pin} {
  global wires
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return 0.0
  }
  lassign [split_name [string map {\\ {}} [get_full_name $net]]] level local
  if {[dict exists $wires($level) $local]} {
    return [dict get $wires($level) $local]
  }
  return 0.0
}

# arrival of a rise at a pin, midway between early and late, in seconds
proc arrival {pin clock} {
  global arrivals
  set name [get_full_name $pin]
  if {![info exists arrivals($clock,$name)]} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock]} {
      error "no $clock arrival at $name"
    }
    set arrivals($clock,$name) [lindex [dict values [dict get $times $clock]] 0]
  }
  return $arrivals($clock,$name)
}

# the pin that drives a load pin's net, and the clock input of a cell that drives an output pin
proc wire_driver {pin} {
  set driver ""
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} {
      set driver [$edge from_pin]
    }
  }
  $edges finish
  return $driver
}

proc cell_input {pin} {
  set input ""
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "combinational" && [sta::is_clock [$edge from_pin]]} {
      set input [$edge from_pin]
    }
  }
  $edges finish
  return $input
}

# Stages from the clock port to a load pin, as {cell input pin} pairs. Trees share their upper
# stages, so each pin's stages are kept.
proc stages {pin} {
  global stages_of
  set name [get_full_name $pin]
  if {[info exists stages_of($name)]} {
    return $stages_of($name)
  }
  set driver [wire_driver $pin]
  if {$driver eq ""} {
    error "no driver of [get_full_name $pin]"
  }
  if {[get_property $driver is_port]} {
    set result {}
  } else {
    set input [cell_input $driver]
    if {$input eq ""} {
      error "no clock input behind [get_full_name $driver]"
    }
    set result [concat [stages $input] [list [list [$driver instance] $input]]]
  }
  set stages_of($name) $result
  return $result
}

# longest branch index of each top branch, whose last buffer is its tap
foreach cell [get_cells -quiet *_buffer_*] {
  if {[regexp {^((?:ring_)?clk)_([a-z0-9]+)_buffer_([0-9]+)$} [get_full_name $cell] -> clock leaf index]} {
    if {![info exists last_buffer($clock,$leaf)] || $index > $last_buffer($clock,$leaf)} {
      set last_buffer($clock,$leaf) $index
    }
  }
}

# segment of a clock cell, from its name
proc segment {instance} {
  global last_buffer
  lassign [split_name [sta::get_full_name $instance]] level local
  set cell [[$instance cell] name]
  if {$level eq "top"} {
    if {[regexp {^(?:ring_)?clk_trunk_buffer_} $local]} {
      return "top trunk"
    }
    if {[regexp {^((?:ring_)?clk)_([a-z0-9]+)_buffer_([0-9]+)$} $local -> clock leaf index]} {
      return [expr {$index == $last_buffer($clock,$leaf) ? "top tap $leaf" : "top branch $leaf"}]
    }
    if {[regexp {^(?:ring_)?clk_([a-z0-9]+)_delay_} $local -> leaf]} {
      return "top chain $leaf"
    }
    if {[regexp {^clkbuf_.*_(?:ring_clk|clk)_([a-z0-9]+)$} $local -> leaf]} {
      return "top tree $leaf"
    }
    return "top other $cell"
  }
  if {[regexp {_entry_buffer$} $local]} {
    return "lane pin buffer"
  }
  if {$local eq "clock_tree_delay"} {
    return "lane gate tree root delay"
  }
  if {[string match clock_port_delay_* $local]} {
    return "lane ECO leaf delay"
  }
  if {[string match sram_clock_buffer_* $local]} {
    return "lane SRAM clock buffer"
  }
  if {[string match ICG* $cell]} {
    return "lane ICG"
  }
  if {[string match clkbuf_regs_* $local]} {
    return "lane register tree"
  }
  if {[regexp {^clkbuf_(leaf_)?[0-9]+(?:_[0-9]+)*_+(?:f_)?(.+)$} $local -> leaf root]} {
    set kind [expr {$leaf eq "leaf_" ? "leaves" : "tree"}]
    switch -glob -- $root {
      clk_regs { return "lane register $kind" }
      clk { return "lane gate $kind" }
      *row_clk { return "lane below ICG $kind" }
      ring_clk { return "lane ring_clk $kind" }
    }
  }
  return "lane other $cell"
}

# segment, cell type, name and output wire of a cell on the clock network
proc stage_info {instance} {
  global info_of
  set name [sta::get_full_name $instance]
  if {![info exists info_of($name)]} {
    set length 0.0
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[get_property $pin direction] eq "output"} {
        set length [expr {$length + [wire_length $pin]}]
      }
    }
    $pins finish
    set info_of($name) [list [segment $instance] [[$instance cell] name] $name $length [lindex [split_name $name] 0]]
  }
  return $info_of($name)
}

# Delay of a segment = arrival at the next segment's first input (or the clock pin) less the
# arrival at its own first input, so a register's segments add up to its latency. The wire of
# a cell's output net belongs to the cell's segment, and a tap's wire includes the lane's net
# from its clock pin to the pin buffer.
proc add_register {clock group pin latency} {
  global sum count stage_sum wire_sum types totals
  set path [stages $pin]
  set entries {}
  set previous "top port and driving cell"
  set start 0.0
  set length [expr {[dict exists $::wires(top) $clock] ? [dict get $::wires(top) $clock] : 0.0}]
  set cells 0
  set last [expr {[llength $path] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    lassign [lindex $path $index] instance input
    lassign [stage_info $instance] name type full output_length level
    if {$name ne $previous} {
      lappend entries [list $previous [expr {[arrival $input $clock] - $start}] $cells $length]
      set start [arrival $input $clock]
      set previous $name
      set cells 0
      set length 0.0
    }
    incr cells
    dict set types($clock,$group,$name) $type $full 1
    set length [expr {$length + $output_length}]
    if {$level eq "top"} {
      set load [expr {$index == $last ? $pin : [lindex $path [expr {$index + 1}] 1]}]
      if {[string match u_lane* [get_full_name $load]]} {
        set length [expr {$length + [wire_length $load]}]
      }
    }
  }
  lappend entries [list $previous [expr {$latency - $start}] $cells $length]
  foreach entry $entries {
    lassign $entry name delay cells length
    set key $clock,$group,$name
    if {![info exists sum($key)]} {
      set sum($key) 0.0
      set count($key) 0
      set stage_sum($key) 0
      set wire_sum($key) 0.0
    }
    set sum($key) [expr {$sum($key) + $delay}]
    incr count($key)
    set stage_sum($key) [expr {$stage_sum($key) + $cells}]
    set wire_sum($key) [expr {$wire_sum($key) + $length}]
  }
  dict incr totals $clock,$group 1
}

set with_macros [::clock_arrival::latencies {}]
set registers [::clock_arrival::latencies {fakeregfile_128x64}]
foreach clock {clk ring_clk} {
  if {![dict exists $registers $clock]} {
    result 0 "$clock registers at $corner" "none found"
    continue
  }
  set times {}
  dict for {pin corners} [dict get $registers $clock] {
    set latency [lindex [dict values $corners] 0]
    lappend times $latency
    set group [expr {[string match u_lane* [sta::get_full_name $pin]] ? "lane registers" : "spine registers"}]
    add_register $clock $group $pin $latency
  }
  set mean($clock) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "MEAN %s %s %.1f ps over %d registers, flat" $clock $corner [sta::time_sta_ui $mean($clock)] [llength $times]]
  dict for {pin corners} [dict get $with_macros $clock] {
    if {[dict exists $registers $clock $pin]} continue
    add_register $clock "SRAM clock pins" $pin [lindex [dict values $corners] 0]
  }
}

# one line per segment: clock, register group, segment, registers served, mean delay (ps),
# its share of the group's mean arrival (ps), mean cell stages, mean wire (um), cells by type
foreach key [lsort -dictionary [array names sum]] {
  lassign [split $key ,] clock group name
  set served $count($key)
  set all [dict get $totals $clock,$group]
  set by_type [list "port net and the SDC's driving cell"]
  if {[info exists types($key)]} {
    set by_type {}
    dict for {type instances} $types($key) {
      lappend by_type "[dict size $instances] $type"
    }
  }
  puts [format "SEGMENT\t%s\t%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.2f\t%.1f\t%s" $clock $corner $group $name $served \
    [sta::time_sta_ui [expr {$sum($key) / $served}]] [sta::time_sta_ui [expr {$sum($key) / $all}]] \
    [expr {double($stage_sum($key)) / $served}] [expr {$wire_sum($key) / $served}] [join [lsort -dictionary $by_type] {, }]]
}

dict for {key registers_in_group} $totals {
  lassign [split $key ,] clock group
  set total 0.0
  foreach segment_key [array names sum "$clock,$group,*"] {
    set total [expr {$total + $sum($segment_key)}]
  }
  puts [format "GROUP %s %s %s: %d pins, mean arrival %.1f ps as the sum of its segments" $clock $corner $group \
    $registers_in_group [sta::time_sta_ui [expr {$total / $registers_in_group}]]]
}

exit $failed
