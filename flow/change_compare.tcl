foreach name {CHANGE_START CHANGE_RESULT CHANGE_NETS CHANGE_COMPARE_REPORT} {
  if {![info exists ::env($name)]} {
    puts "FAIL change compare: $name is not set"
    exit 1
  }
}
foreach name {CHANGE_START CHANGE_RESULT CHANGE_NETS} {
  if {![file exists $::env($name)]} {
    puts "FAIL change compare: no file at $::env($name)"
    exit 1
  }
}

read_db $::env(CHANGE_RESULT)
set result [ord::get_db_block]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(CHANGE_START)
set start [[$start_db getChip] getBlock]
source flow/change_wires.tcl

proc net_shapes {net} {
  set shapes [special_shapes $net]
  if {[$net getWire] ne "NULL"} {
    lappend shapes {*}[wire_shapes [$net getWire]]
  }
  return [lsort $shapes]
}

# changed nets, which must each be in the result
set failures {}
set changed [dict create]
set handle [open $::env(CHANGE_NETS)]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  set name [lindex [split [string trim $line]] 0]
  if {[$result findNet $name] eq "NULL"} {
    lappend failures "changed net $name is not in the result"
  }
  dict set changed $name 0
}
close $handle

# every net of the start against the same net of the result
set held 0
set shapes 0
foreach net [$start getNets] {
  set name [$net getName]
  set other [$result findNet $name]
  if {$other eq "NULL"} {
    lappend failures "net $name of the start is not in the result"
    continue
  }
  set before [net_shapes $net]
  set after [net_shapes $other]
  if {[dict exists $changed $name]} {
    dict set changed $name [expr {$before ne $after}]
    continue
  }
  if {$before ne $after} {
    set removed [lmap shape $before {expr {$shape in $after ? [continue] : $shape}}]
    set added [lmap shape $after {expr {$shape in $before ? [continue] : $shape}}]
    lappend failures "held net $name differs: [llength $removed] shapes of the start gone\
      ([lrange $removed 0 1]), [llength $added] new ([lrange $added 0 1])"
    continue
  }
  incr held
  incr shapes [llength $before]
}
foreach net [$result getNets] {
  set name [$net getName]
  if {[$start findNet $name] eq "NULL" && ![dict exists $changed $name]} {
    lappend failures "net $name of the result is neither in the start nor changed"
  }
}

set new [llength [lmap name [dict keys $changed] {expr {[$start findNet $name] eq "NULL" ? $name : [continue]}}]]
set rewired [llength [lmap {name differs} $changed {expr {$differs ? $name : [continue]}}]]
set report [open $::env(CHANGE_COMPARE_REPORT) w]
puts $report "start $::env(CHANGE_START)"
puts $report "result $::env(CHANGE_RESULT)"
puts $report "held nets with equal wires and vias: $held ($shapes shapes)"
puts $report "changed nets: [dict size $changed], $new of them new and $rewired rewired"
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report

puts "change compare: $held held nets with equal wires and vias ($shapes shapes), [dict size $changed] changed nets\
  excepted ($new new, $rewired rewired)"
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL change compare: $failure"
  }
  puts "FAIL change compare: [llength $failures] differences"
  exit 1
}
puts "PASS change compare"
