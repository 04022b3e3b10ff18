# a copy of the result in which one held net's wire is moved by one track of its first layer
read_db $::env(CHANGE_RESULT)
set block [ord::get_db_block]
source flow/change_wires.tcl

set changed {}
set handle [open $::env(CHANGE_NETS)]
foreach line [split [read $handle] \n] {
  if {![regexp {^\s*(#|$)} $line]} {
    lappend changed [lindex [split [string trim $line]] 0]
  }
}
close $handle

# the first held signal net whose wire runs on M3 or above
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed || [$net getWire] eq "NULL"} continue
  set steps [wire_steps [$net getWire]]
  set layer [lindex [lsearch -inline -index 0 $steps path] 1]
  if {$layer in {M1 M2}} continue
  break
}
set pitch [[[[ord::get_db] getTech] findLayer $layer] getPitch]
odb::dbWire_destroy [$net getWire]
write_wire $net $steps $pitch
puts "fault: moved net [$net getName] by $pitch on $layer"
write_db $::env(CHANGE_FAULT_ODB)
