# feed points for the drop analysis: one on every M9 supply strap per 50 um bump row, printed as the
# [power] sources of the sign-off configuration
read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu 50]
set rows {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  lappend rows $y
}
foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      foreach y $rows {
        if {$y >= [$shape yMin] && $y <= [$shape yMax]} {
          lappend points [format {["M9", %.3f, %.3f]} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
      }
    }
  }
  puts "sources.$name = \[[join $points {, }]\]"
}
