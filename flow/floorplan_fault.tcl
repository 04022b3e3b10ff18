# a deliberately damaged copy of the placed design: a stream pin on the top edge, a bank SRAM mirrored, one
# scan flop cut out of its chain, and spares untied, clocked and missing
source flow/design_queries.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]

set bpin [lindex [[$block findBTerm vec_valid] getBPins] 0]
set shape [lindex [$bpin getBoxes] 0]
set layer [$shape getTechLayer]
set width [$shape getDX]
set height [$shape getDY]
odb::dbBox_destroy $shape
set x [expr {[$die xMax] / 2}]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]

set bank [lindex [instances_of fakeram_256x128] 0]
$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# one spare input untied, one spare flop clocked from a leaf of the tree's net, one group removed, and one
# scan flop that is not a spare left unclocked
source flow/spare_queries.tcl
set groups [spare_groups $block]
foreach inst [$block getInsts] {
  if {[is_spare $inst]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
[[dict get [lindex [dict values $groups] 0] nand2_0] findITerm A] disconnect
set scan_flop [lindex [instances_of SDFHx1_ASAP7_75t_L] 0]
set clock_pin [[dict get [lindex [dict values $groups] 1] flop] findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$scan_flop findITerm CLK] getNet]
[[lindex [instances_of SDFHx1_ASAP7_75t_L] 1] findITerm CLK] disconnect
foreach inst [dict values [dict get $groups [lindex [dict keys $groups] [expr {[dict size $groups] / 2}]]]] {
  odb::dbInst_destroy $inst
}

write_db $::env(RESULTS_DIR)/floorplan_fault.odb

# every source of the first VDD strap left out
set handle [open $::env(RESULTS_DIR)/power_sources.toml r]
set lines [split [read $handle] "\n"]
close $handle
set strap_x [lindex [regexp -inline {sources\.VDD = \[\s*\["M9", ([0-9.]+),} [join $lines "\n"]] 1]
set output [open $::env(RESULTS_DIR)/floorplan_fault_sources.toml w]
foreach line $lines {
  if {[string match "*\"M9\", $strap_x,*" $line]} continue
  puts $output $line
}
close $output
