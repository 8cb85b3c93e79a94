set corner $::env(FLAT_CORNER)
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

proc ps {seconds} {
  format %.1f [expr {[sta::time_sta_ui $seconds] + 0.0 == 0 ? 0.0 : [sta::time_sta_ui $seconds]}]
}

foreach lib [lsort [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_${corner}_nldm_*.lib*]] {
  read_liberty $lib
}
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design xpc_top

# The top's parasitics with a copy of the lane's joined at every lane pin, as the hand-off views
# write them. Read apart with -path, each boundary net stays in two pieces and a load across a
# lane pin sees no wire.
set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == xpc_lane" *] {get_full_name $cell}]]
read_spef $::env(FLAT_SPEF)

set ::clock_tree_built 1
source constraints/xpc_top_func.sdc

# The top's constraints know no SRAM, so the lane's environment is added for the SRAM's 10% derate.
source constraints/xpc_environment.sdc

# a bad case from tests/cases may change the design in memory
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

result [expr {[llength $lanes] == 8}] "lane instances at $corner" "[llength $lanes] linked to the lane's netlist, 8 expected"
