# a copy of the start layout without one net that the patch joins: the first cut net with a single candidate,
# else every candidate of the first
read_db $::env(CHANGE_START)
source $::env(CHANGE_PATCH)
set block [ord::get_db_block]

set names {}
foreach {port entry} $change_cut {
  lassign $entry kind candidates
  if {$kind ne "net"} continue
  if {![llength $names] || [llength $candidates] == 1} {
    set names $candidates
    set chosen $port
  }
  if {[llength $candidates] == 1} break
}
set removed 0
foreach name $names {
  foreach spelling [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $spelling]
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
      incr removed
      break
    }
  }
}
if {!$removed} {
  utl::error FLW 948 "change fault: no net of $chosen in the start layout"
}
puts "fault: $removed nets of $chosen removed ([join $names {, }])"
write_db $::env(CHANGE_FAULT_ODB)
