# Input ports' hold, one delay cell per register
# Input delays count from a reference register's clock with no credit for the path that it
# shares with the capturing register, so every input port register needs hold delay for the
# derate on the whole insertion delay. The resizer mends that in steps of its smallest cells and
# stacked two or more a bit. Here each register behind an input gets one cell, the first in order
# of delay at FF that meets hold with the flow's margin and keeps setup at SS.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_cells [lmap name {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_R
    HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_SL
    HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
    HB4xp67_ASAP7_75t_R} {
  lindex [get_lib_cells */$name] 0
}]

set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk ring_clk}} {
    lappend inputs $port
  }
}
# registers below the margin, by the input that reaches them and the net that feeds them
set targets {}
foreach path_end [find_timing_paths -from $inputs -path_delay min -slack_max $hold_margin \
    -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  if {![get_property $pin is_port]} {
    set key [list [get_full_name [get_property $path_end startpoint]] [get_full_name [get_nets -of_objects $pin]]]
    dict lappend targets $key [get_full_name $pin]
  }
}
utl::report "Nets from inputs to registers below the hold margin: [dict size $targets]"

proc worst_slack_of {pins side} {
  return [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_$side}]]
}

set block [ord::get_db_block]
set placed 0
set short 0
set counts {}
dict for {key names} $targets {
  set pins [get_pins $names]
  insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $pins -buffer_name input_hold_$placed \
    -net_name input_hold_net_$placed
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
  set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  set chosen ""
  foreach master $hold_cells {
    $inst swapMaster [[ord::get_db] findMaster [get_name $master]]
    if {[worst_slack_of $pins max] < $setup_margin} break
    set chosen $master
    if {[worst_slack_of $pins min] >= $hold_margin} break
  }
  if {$chosen eq ""} {
    remove_buffers [get_cells [$inst getName]]
    utl::warn FLW 720 "No hold cell on [lindex $key 1]: setup slack [format %.1f [worst_slack_of $pins max]] ps"
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster [get_name $chosen]]
  if {[worst_slack_of $pins min] < $hold_margin} {
    incr short
  }
  dict incr counts [get_name $chosen]
  incr placed
}
utl::report "Input hold cells: $placed, $short of them short of the margin"
dict for {name count} $counts {
  utl::report "  $name: $count"
}
