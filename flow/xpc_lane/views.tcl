set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_SOURCE)
set views $::env(VIEW_DIR)

# One corner a session, because with several loaded every view gets the slow clock-to-output.
set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set ::abstract_view 1
read_sdc constraints/xpc_lane_flow.sdc

if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}

# the model carries the tree's insertion delay, not a source latency
set_clock_latency -source 0 [all_clocks]

file mkdir $views
write_timing_model -library_name xpc_lane_$corner $views/xpc_lane_$corner.lib

# The model carries no slew limit of its own, so neither the top's repair nor its sign-off would
# see a long top wire into or out of a lane. Each pin is given the cells' limit: an input less the
# slew that the lane's own wire from the pin to its first cells adds, an output as it stands.
set cell_limit 320.0
set allowance 0.0
foreach port [get_ports -filter "direction == input"] {
  foreach load [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == input"] {
    set allowance [expr {max($allowance, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
  }
}
set input_limit [expr {floor($cell_limit - $allowance)}]
utl::report [format "Pin slew limits: inputs %.0f ps (the lane's wire adds up to %.1f ps), outputs %.0f ps" \
  $input_limit $allowance $cell_limit]
set model [open $views/xpc_lane_$corner.lib]
set text [read $model]
close $model
set text [regsub -all {(\n\s*pin\("[^"]+"\) \{\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : $input_limit;"]
set text [regsub -all {(\n\s*pin\("[^"]+"\) \{\n(\s*)direction : output;)} $text "\\1\n\\2max_transition : $cell_limit;"]
set model [open $views/xpc_lane_$corner.lib w]
puts -nonewline $model $text
close $model

# Mean arrival of each clock at the registers, from the clock pin. The top balances its taps
# against this, since the model's shortest and longest clock paths say nothing of the mean.
source /opt/signoff/sdc.tcl
set arrivals [open $views/xpc_lane_${corner}_arrival.txt w]
set ideal_means {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set times [lmap {pin corners} $pins {lindex [dict values $corners] 0}]
  dict set ideal_means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $arrivals "$clock [dict get $ideal_means $clock]"
}
close $arrivals

# The mean above is for an ideal edge at the clock pin. In place, the top's tap drives the pin
# with a slew of some tens of ps, which delays the lane's first clock cells (about 0.36 ps a ps at
# SS on the lane of run 014). The top reads this slope, in ps of mean arrival per ps of slew at
# the pin, and adds it at each lane's measured pin slew.
set probe_slew 60.0
set names {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend names [get_full_name $source]
  }
}
set clock_ports [get_ports [lsort -unique $names]]
set_input_transition $probe_slew $clock_ports
set slopes [open $views/xpc_lane_${corner}_arrival_slope.txt w]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set times [lmap {pin corners} $pins {lindex [dict values $corners] 0}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set ideal [dict get $ideal_means $clock]
  puts $slopes "$clock [expr {($mean - $ideal) / [sta::time_ui_sta $probe_slew]}]"
}
close $slopes
set_input_transition 0 $clock_ports
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/xpc_lane.lef
}
