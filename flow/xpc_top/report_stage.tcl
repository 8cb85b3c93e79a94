source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb 1_synth.sdc

set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)

# parasitics as far as the stage has them
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set report [open $::env(REPORTS_DIR)/${stage}_top.rpt w]
puts $report "$stage"

# slack
foreach corner {slow fast} {
  puts $report [format "%-5s setup wns %7.1f ps  tns %9.1f ps   hold wns %7.1f ps  tns %9.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# clk at the spine's registers and the lanes' registers
source [file join [file dirname [info script]] clock_arrivals.tcl]
dict for {corner figures} [clock_arrivals] {
  lassign $figures mean worst lane_mean lane_spread
  puts $report [format "clk %-5s spine mean %6.1f ps, port registers within %5.1f ps, lanes' registers %6.1f ps (%+.1f from the spine, spread %.1f)" \
    $corner $mean $worst $lane_mean [expr {$lane_mean - $mean}] $lane_spread]
}
for {set lane 0} {$lane < 8} {incr lane} {
  set vertex [lindex [[get_pins u_lane$lane/clk] vertices] 0]
  set times [dict get [::clock_arrival::at_vertex $vertex rise] clk]
  set pin [get_pins u_lane$lane/clk]
  puts $report [format "clk at u_lane%d/clk: slow %.1f ps, fast %.1f ps; pin slew slow %.1f ps, fast %.1f ps" $lane \
    [expr {[dict get $times slow] * 1e12}] [expr {[dict get $times fast] * 1e12}] \
    [expr {[pin_slew $pin slow] * 1e12}] [expr {[pin_slew $pin fast] * 1e12}]]
}

# clock pin slew of the spine's registers, worst over the corners loaded
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "xpc_lane"} continue
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $report [format "clock pin slew up to %.1f ps (%s)" $worst $worst_pin]

# cells by threshold voltage, lanes, taps, fill and decaps aside
set counts {}
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  regexp {_ASAP7_75t_(\w+)$} $name -> vt
  dict incr counts $vt
  set area [expr {$area + [$master getWidth] * [$master getHeight] * 1e-6}]
}
foreach vt {R L SL} {
  dict incr counts $vt 0
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts $report [format "spine cells %d  area %.1f um2  RVT %d  LVT %d  SLVT %d (%.1f%%)" $cells $area \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]

puts $report ""
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $::env(REPORTS_DIR)/${stage}_top.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $::env(REPORTS_DIR)/${stage}_top.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/${stage}_top.rpt
puts [exec cat $::env(REPORTS_DIR)/${stage}_top.rpt]
