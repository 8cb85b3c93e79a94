# Mean clock arrival at a lane's registers, as the top sees it: the arrival at the lane's clock
# pin, plus the lane's insertion delay for an ideal edge at that pin, plus the delay that the
# pin's slew adds to the lane's first clock cells. The lane's views give the insertion delay and
# the slope (s of mean arrival per s of slew, 0.36 at SS on the lane of run 014) for each clock
# and corner. Without the slope, the top's ECO of run 014 read ring_clk's ring root 9.1 ps early
# against the lanes, and the flat timing of both levels 14.8 ps early against the block's mean.
source /opt/signoff/sdc.tcl

set ::lane_insertion {}
set ::lane_slope {}
foreach {corner files} [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] {
  set view [file rootname [lsearch -inline -glob $files *xpc_lane_*.lib]]
  foreach {suffix name} {_arrival.txt ::lane_insertion _arrival_slope.txt ::lane_slope} {
    set stream [open $view$suffix]
    foreach {clock value} [read $stream] {
      dict set $name $clock $corner $value
    }
    close $stream
  }
}

# rising slew at a pin at one corner, midway between early and late, in s
proc pin_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set scene [sta::find_scene $corner]
  set values {}
  foreach side {min max} {
    lappend values [sta::Vertex_slew_scenes_string $vertex rise [list $scene] $side 0 6]
  }
  return [sta::time_ui_sta [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]]
}

# mean arrival at the registers of one lane (u_laneN) at one corner, in s, on the timing as last
# searched
proc lane_register_arrival {lane clock corner} {
  set pin [get_pins $lane/$clock]
  set at [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock $corner]
  return [expr {$at + [dict get $::lane_insertion $clock $corner] \
    + [dict get $::lane_slope $clock $corner] * [pin_slew $pin $corner]}]
}
