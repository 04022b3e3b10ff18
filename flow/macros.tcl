set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set row 0.27
set site 0.054

source flow/design_queries.tcl

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# place_macro puts the M4 pins on their 48 nm tracks, so y is taken down to that grid first to keep the macro inside
proc place_inside {inst x y orientation} {
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 904 "[$inst getName] lies outside the core"
  }
}

# query SRAM on the west at mid height, mirrored so that its pins face east
set query [instances_of fakeram7_64x256]
if {[llength $query] != 1} {
  utl::error FLW 901 "expected one fakeram7_64x256, found [llength $query]"
}
lassign [size_of $query] query_width query_height
set query_y [expr {$core_ly + round(($core_uy - $core_ly - $query_height) / 2 / $row) * $row}]
place_inside $query $core_lx $query_y MY

# bank SRAMs upright and flush with the top edge, pins west, the last one flush with the east edge
set banks [instances_of fakeram_256x128]
if {[llength $banks] != 4} {
  utl::error FLW 902 "expected four fakeram_256x128, found [llength $banks]"
}

# each channel holds a share of its bank's logic at the placement density, between the halo and keep-out in
# front of the pins and the halo of the next bank. the rest of the bank's logic lies below the SRAMs.
proc logic_area {prefix} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [string first $prefix [$inst getName]] == 0} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

set bank_x $core_ux
foreach bank [lreverse $banks] {
  lassign [size_of $bank] bank_width bank_height
  set prefix "[lindex [split [$bank getName] /] 0]/"
  set logic_width [expr {max($::env(BANK_CHANNEL_SHARE) * [logic_area $prefix] / ($bank_height * $::env(PLACE_DENSITY)), 4.0)}]
  set channel [expr {ceil((2 * $::env(MACRO_ROWS_HALO_X) + $::env(PIN_KEEPOUT) + $logic_width) / $site) * $site}]
  set bank_x [expr {$bank_x - $bank_width}]
  place_inside $bank $bank_x [expr {$core_uy - $bank_height}] R0
  puts [format "macro %s channel %.2f um" [$bank getName] $channel]
  set bank_x [expr {$bank_x - $channel}]
}

# rows stop MACRO_ROWS_HALO_X short of every macro, which leaves the M4 pins room to escape. beyond that a soft
# blockage keeps unrelated logic out of the pin mouth but lets repair put hold buffers there.
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set keepout [ord::microns_to_dbu $::env(PIN_KEEPOUT)]
foreach inst [concat $query $banks] {
  set box [$inst getBBox]
  switch [pin_edge $inst] {
    east {
      set blockage [odb::dbBlockage_create $block [expr {[$box xMax] + $halo}] [$box yMin] \
        [expr {[$box xMax] + $halo + $keepout}] [$box yMax]]
    }
    west {
      set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $halo - $keepout}] [$box yMin] \
        [expr {[$box xMin] - $halo}] [$box yMax]]
    }
    default {
      utl::error FLW 903 "[$inst getName] has its pins on the [pin_edge $inst] edge"
    }
  }
  $blockage setSoft
  $inst setPlacementStatus FIRM
  puts "macro [$inst getName] at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient], pins [pin_edge $inst]"
}
