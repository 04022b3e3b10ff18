# spares of a layout against those of the placed design, and every point of the rows within reach of a group
read_db $::env(SPARE_ODB)
source flow/design_queries.tcl
source flow/spare_queries.tcl
set block [ord::get_db_block]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL spares: $message"
  incr failures
}

# planted faults, in this session only
set groups [spare_groups $block]
switch -- [expr {[info exists ::env(SPARE_FAULT)] ? $::env(SPARE_FAULT) : ""}] {
  "" {}
  remove_group {
    set group [lindex [dict keys $groups] [expr {[dict size $groups] / 2}]]
    [$block findNet "spare_${group}_tie"] setDoNotTouch 0
    foreach inst [dict values [dict get $groups $group]] {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
    puts "fault: group $group removed"
  }
  moved {
    set inst [dict get [lindex [dict values $groups] 0] nand2_0]
    lassign [$inst getOrigin] x y
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    $inst setOrigin [expr {$x + 54}] $y
    $inst setPlacementStatus FIRM
    puts "fault: [$inst getName] moved one site east"
  }
  default {
    utl::error FLW 935 "unknown spare fault $::env(SPARE_FAULT)"
  }
}

set reference ""
if {[info exists ::env(SPARE_REFERENCE)]} {
  set reference_db [odb::dbDatabase_create]
  odb::read_db $reference_db $::env(SPARE_REFERENCE)
  set reference [[$reference_db getChip] getBlock]
}
set groups [spare_groups $block]
set cells 0
foreach cells_of_group [dict values $groups] {
  incr cells [dict size $cells_of_group]
}
puts "spares: [dict size $groups] groups, $cells cells"
foreach problem [spare_problems $block $reference] {
  fail $problem
}
foreach problem [spare_reach_problems $block $::env(SPARE_REACH)] {
  fail $problem
}
puts "spares: $::spare_reach_summary"

if {$failures} {
  puts "SPARES FAIL: $failures failures"
  exit 1
}
puts "SPARES PASS"
