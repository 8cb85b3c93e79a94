# clock wires are routed on M4 and above, far below the platform's estimate of 51 ohm/um
set_wire_rc -clock -layer M5

# no wider spacing on the tree's root nets
set_cts_config -apply_ndr none

source [file join [file dirname [info script]] clock_trunk.tcl]

# The tree builder finishes only the register groups behind the delay chains. Listing them keeps
# it from buffering the trunks again, and its repair of clock nets is left out for the same reason.
set ::env(CTS_ARGS) [list -sink_clustering_enable -buf_list $::env(CTS_BUF_LIST) -clk_nets $::clock_leaf_nets]

# input port buffers with a single load
set input_master [[ord::get_db] findMaster $::env(INPUT_BUFFER_CELL)]
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^input[0-9]+$} [$inst getName]]} continue
  set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    $inst swapMaster $input_master
  }
}
