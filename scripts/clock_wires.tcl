# routed length of every net on the clock network of one level's database, as report_wire_length
# writes it: "drt: NET LENGTH PINS"
read_db $::env(CLOCK_WIRES_ODB)
set block [ord::get_db_block]

# walk forward from the clock ports through buffers, delay cells, inverters and clock gates
set pending {}
foreach name {clk ring_clk} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on the clock port $name"
  }
  lappend pending [$bterm getNet]
}
set seen {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|HB|INV|CKINV|ICG)} [$master getName]]} continue
    if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

# report_wire_length looks nets up by pattern, which misses the escaped names below clock gates
grt::create_wl_report_file $::env(CLOCK_WIRES_OUT) 0
foreach name [dict keys $seen] {
  grt::report_net_wire_length [$block findNet $name] 0 1 0 $::env(CLOCK_WIRES_OUT)
}
utl::report "Clock nets measured: [dict size $seen]"
