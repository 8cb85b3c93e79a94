# clock wires run on M4 and above, far below the platform's estimate of 51 ohm/um
set_wire_rc -clock -layer M5

# No wider spacing on the tree's root nets. The 128 row clocks of the history each have a
# root net, and with the doubled spacing they overflowed the vertical tracks over the history.
set_cts_config -apply_ndr none

# The tree builder would give the 18 SRAMs (25 fF on each clock pin) a tree of their own,
# balanced apart from the registers. Their clock pins are taken off clk here, and each pin
# gets a buffer on the register tree once it is built.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] disconnect
  }
}


# clock gates in the tree's threshold voltage
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}
