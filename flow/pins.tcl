# pin sides follow the data flow: stream below, command, ring and result above, clock, reset and scan on the short edges
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

proc span_of {master_name} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set box [$inst getBBox]
    lappend boxes [lmap edge {xMin yMin xMax yMax} {ord::dbu_to_microns [$box $edge]}]
  }
  return [list \
    [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
}
lassign [span_of fakeram7_64x256] query_lx query_ly query_ux query_uy
lassign [span_of fakeram_256x128] banks_lx banks_ly banks_ux banks_uy

proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc edge_range {side from to} {
  return [format "%s:%.2f-%.2f" $side $from $to]
}

# vector stream over the middle 150 um of the bottom edge
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [ports vec_*] -region [edge_range bottom [expr {$middle - 75}] [expr {$middle + 75}]]

# command port above the query SRAM, ring in the middle, result port between the ring and the first bank SRAM.
# the bank SRAMs reach the top edge, so a result pin above one of them keeps its output buffer beside the macro,
# and the wire from there to the pin made the Liberty model's clock-to-output differ from flat timing (run r13:
# pins at x = 84.6 to 91 um over bank 0, views compared 5.0 ps apart at SS). the result pins keep the 15 um of edge
# west of bank 0 (one um clear of it), and the ring pins the rest of the free edge.
set res_ux [expr {$banks_lx - 1}]
set res_lx [expr {$res_ux - 15}]
set_io_pin_constraint -pin_names [ports cmd_*] -region [edge_range top $core_lx $query_ux]
set_io_pin_constraint -pin_names [ports ring_* clk_ring rst_ring_n] -region [edge_range top [expr {$query_ux + 5}] [expr {$res_lx - 1}]]
set_io_pin_constraint -pin_names [ports res_*] -region [edge_range top $res_lx $res_ux]

# core clock and reset on the left edge, below the query SRAM and next to the landing band
set_io_pin_constraint -pin_names [ports clk rst_n] -region [edge_range left $core_ly [expr {min($core_ly + 12, $query_ly - 4)}]]

# scan inputs and test controls on the left edge above the query SRAM, scan outputs on the right edge below the banks
set_io_pin_constraint -pin_names [ports scan_in* scan_en test_mode] -region [edge_range left [expr {$query_uy + 4}] $core_uy]
set_io_pin_constraint -pin_names [ports scan_out*] -region [edge_range right $core_ly [expr {$banks_ly - 4}]]
