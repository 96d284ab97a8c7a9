# Faults planted in a loaded partition database for the route check's own cases

set block [ord::get_db_block]
proc case_instance {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "no instance $name"
}

# Macros
# Bank 0's node table turns to R0 against the floorplan's MY, its score table
# moves up onto the edge-count files, bank 3's score table moves below the
# core, and bank 3's node table is left unfixed. A fixed instance can't
# move, so each is unfixed first.
proc move_macro {name x y orient status} {
  set inst [case_instance $name]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
set node [case_instance {g_bank[0].u_bank.u_node_table.u_macro}]
move_macro {g_bank[0].u_bank.u_node_table.u_macro} {*}[$node getLocation] R0 FIRM
set score [case_instance {g_bank[0].u_bank.u_score_table.u_macro}]
move_macro {g_bank[0].u_bank.u_score_table.u_macro} [lindex [$score getLocation] 0] [dbu 60.0] MY FIRM
set score [case_instance {g_bank[3].u_bank.u_score_table.u_macro}]
move_macro {g_bank[3].u_bank.u_score_table.u_macro} [lindex [$score getLocation] 0] 0 R0 FIRM
[case_instance {g_bank[3].u_bank.u_node_table.u_macro}] setPlacementStatus PLACED

# Standard cells
# The first NAND2 by name moves onto the second, and a third loses its VDD pin.
set nand_gates [instances_of NAND2x*]
lassign $nand_gates first second third
$second setLocation {*}[$first getLocation]
[$third findITerm VDD] disconnect

# Supply metal
# A piece of VSS on M7, which the partition does not use, touches nothing.
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer M7] [dbu 2.0] [dbu 2.0] [dbu 4.0] [dbu 2.4] STRIPE
