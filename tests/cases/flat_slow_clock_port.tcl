# 300 ps on the wire from the clk port to the trunk, as a chip clock balanced too late would add
set port [get_ports clk]
foreach load [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
  set_assigned_delay -net -from $port -to $load 300
}
