# the swaps of flow/eco.tcl, made on the routed database without extraction, so that its wires stay whole
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [ord::get_db_block]
set db [ord::get_db]
set count 0
set handle [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt r]
while {[gets $handle line] >= 0} {
  lassign $line name cell
  set inst [$block findInst $name]
  set master [$db findMaster $cell]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 970 "eco: no instance $name or no cell $cell"
  }
  if {![$inst swapMaster $master]} {
    utl::error FLW 971 "eco: $name can't take $cell"
  }
  incr count
}
close $handle
puts "eco: $count instances swapped"
write_db $::env(RESULTS_DIR)/5_4_eco.odb
