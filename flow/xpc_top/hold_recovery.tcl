# Hold cells that the extracted timing no longer needs
# Hold was repaired on placement parasitics, where the resizer stacked a second cell on some input
# bits. A hold cell whose loads keep the hold margin without it, by the cell's own early delay and
# a picosecond to spare, is taken out here, the resizer's cells first. Returns a load pin of each
# net that a removal joined, as {instance pin}, for the net to be routed again.
proc recover_hold_cells {margin} {
  set block [ord::get_db_block]
  set candidates {}
  foreach pattern {hold* input_hold_*} {
    foreach cell [get_cells -quiet $pattern] {
      if {[regexp {^(hold[0-9]+|input_hold_[0-9]+)$} [get_full_name $cell]]} {
        lappend candidates $cell
      }
    }
  }

  set removed 0
  set nets {}
  foreach cell $candidates {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $input] != 1 || ![llength $loads]} continue
    set slack [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin slack_min}]]
    set delay [expr {min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
      [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    if {$slack - $delay < $margin + 1.0} continue
    set load_iterm [sta::sta_to_db_pin [lindex $loads 0]]
    set load [[$load_iterm getInst] getName]
    set load_pin [[$load_iterm getMTerm] getName]
    set name [get_full_name $cell]
    remove_buffers $cell
    if {[$block findInst $name] ne "NULL"} {
      utl::warn FLW 962 "Hold cell $name was not removed"
      continue
    }
    incr removed
    lappend nets [list $load $load_pin]
  }
  utl::report "Hold cells taken out: $removed of [llength $candidates]"
  return $nets
}
