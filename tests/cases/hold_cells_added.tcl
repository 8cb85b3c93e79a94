# two more delay cells behind every rxd_in port, as a repair that stacks cells would leave
set case_block [ord::get_db_block]
set case_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set case_count 0
foreach case_round {0 1} {
  for {set bit 0} {$bit < 513} {incr bit} {
    set case_net [[$case_block findBTerm "rxd_in\[$bit\]"] getNet]
    set case_loads [$case_net getITerms]
    set case_cell [odb::dbInst_create $case_block $case_master hold_case_$case_count]
    set case_output [odb::dbNet_create $case_block hold_case_net_$case_count]
    foreach iterm $case_loads {
      $iterm disconnect
      $iterm connect $case_output
    }
    [$case_cell findITerm A] connect $case_net
    [$case_cell findITerm Y] connect $case_output
    $case_cell setPlacementStatus PLACED
    incr case_count
  }
}
