# digest of a layout's base layers and pins: every instance with its master, origin and orientation, every pin
# shape of the block, and the outline. a change in metal only must start from a layout with this digest.
read_db $::env(BASE_ODB)
set block [ord::get_db_block]

# planted fault, in this session only
if {[info exists ::env(BASE_FAULT)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] ne "NONE"} break
  }
  set status [$inst getPlacementStatus]
  lassign [$inst getOrigin] x y
  $inst setPlacementStatus PLACED
  $inst setOrigin [expr {$x + 54}] $y
  $inst setPlacementStatus $status
  puts "fault: [$inst getName] moved one site east"
}

set die [$block getDieArea]
set lines [list "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"]
foreach inst [$block getInsts] {
  lappend lines "inst [$inst getName] [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]"
}
set pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend lines "pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      incr pins
    }
  }
}
set listing [join [lsort $lines] "\n"]
set digest [lindex [exec sha256sum << $listing] 0]
set summary [list "instances [llength [$block getInsts]]" "pin shapes $pins" "sha256 $digest"]
puts "base: [join $summary {, }]"

if {[info exists ::env(BASE_DIGEST_OUT)]} {
  set handle [open $::env(BASE_DIGEST_OUT) w]
  puts $handle "# written by make base-digest (flow/base_digest.tcl) from $::env(BASE_LABEL)"
  puts $handle [join $summary "\n"]
  close $handle
}
if {[info exists ::env(BASE_DIGEST)]} {
  set handle [open $::env(BASE_DIGEST) r]
  set committed [lsearch -all -inline -not -glob [split [string trim [read $handle]] "\n"] "#*"]
  close $handle
  if {$committed ne $summary} {
    puts "FAIL base: the layout's base layers and pins differ from $::env(BASE_DIGEST) ([join $committed {, }])"
    exit 1
  }
  puts "PASS base: the layout's base layers and pins equal $::env(BASE_DIGEST)"
}
