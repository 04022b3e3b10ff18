# spares of a layout against those of the placed design, and every point of the rows within reach of a group
read_db $::env(SPARE_ODB)
source flow/design_queries.tcl
source flow/spare_queries.tcl
source flow/spare_used.tcl
set block [ord::get_db_block]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL spares: $message"
  incr failures
}

# spares that a change in metal only took, one a line with its name first
set used {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  if {[catch {open $::env(SPARE_USED) r} handle]} {
    utl::error FLW 936 "can't read the used spares in $::env(SPARE_USED)"
  }
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lappend used [lindex $line 0]
  }
  close $handle
  if {![llength $used]} {
    utl::error FLW 937 "$::env(SPARE_USED) lists no spare"
  }
  puts "spares: [llength $used] used spares listed in $::env(SPARE_USED)"
}

# planted faults, in this session only
set groups [spare_groups $block]
set fault_cell [expr {[info exists ::env(SPARE_FAULT_CELL)] ? $::env(SPARE_FAULT_CELL) : ""}]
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
    if {$fault_cell ne ""} {
      set inst [$block findInst $fault_cell]
    }
    lassign [$inst getOrigin] x y
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    $inst setOrigin [expr {$x + 54}] $y
    $inst setPlacementStatus FIRM
    puts "fault: [$inst getName] moved one site east"
  }
  resized {
    set inst [$block findInst $fault_cell]
    set master [[$inst getMaster] getName]
    set other [string range $master 0 end-1][expr {[string match *_R $master] ? "L" : "R"}]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $other]
    puts "fault: [$inst getName] swapped from $master to $other"
  }
  wired_unused {
    regexp $::spare_pattern [lindex $used 0] -> column row
    foreach iterm [[$block findInst [lindex $used 0]] getITerms] {
      if {[$iterm isOutputSignal]} {
        set target [$iterm getNet]
      }
    }
    dict for {function inst} [dict get $groups "${column}_$row"] {
      if {$function ni {flop tielo} && [$inst getName] ni $used} break
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} break
    }
    $inst setDoNotTouch 0
    [$pin getNet] setDoNotTouch 0
    $target setDoNotTouch 0
    $pin disconnect
    $pin connect $target
    puts "fault: [pin_name $pin] of the unused [$inst getName] wired to [$target getName]"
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
foreach problem [spare_problems_with_used $block $reference $used] {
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
