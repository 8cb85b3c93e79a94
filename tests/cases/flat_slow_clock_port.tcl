# 300 ps on the wire from the clk port to the trunk, as a chip clock balanced too late would add
foreach load [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  set_assigned_delay -net -from [get_ports clk] -to $load 300
}
