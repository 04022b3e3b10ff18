# the core is sized from the synthesized cells and macros, unless OUTLINE_CORE_SIZE fixes it
set block [ord::get_db_block]
set db [ord::get_db]
proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend macros $master
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set synth_area [expr {$cell_area + $macro_area}]

# the starting utilization is measured after the scan swap and the taps, so both are counted here.
# every flop outside the synchronizers grows to its scan twin.
source flow/design_queries.tcl
set sync_paths [synchronizer_paths [netlist_modules $::env(RESULTS_DIR)/1_2_yosys.v] $::env(DESIGN_NAME) ""]
set scan_growth 0.0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size flavour]} continue
  if {[in_synchronizer $inst $sync_paths]} continue
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area [$inst getMaster]]}]
}

# rows are 0.27 um high and sites 0.054 um wide
set row 0.27
set site 0.054

# tapcell puts an endcap at both ends of every row segment and a tap every 50 um along a row, offset by half
# that in alternate rows. a macro can split the rows beside it into two segments.
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [master_area $tap]
set tap_pitch 50.0
proc tap_count {core_width core_height macros row tap_pitch} {
  set rows [expr {$core_height / $row}]
  set count [expr {$rows * (2 + $core_width / $tap_pitch)}]
  foreach master $macros {
    set height [expr {[ord::dbu_to_microns [$master getHeight]] + 2 * $::env(MACRO_ROWS_HALO_Y)}]
    set width [expr {[ord::dbu_to_microns [$master getWidth]] + 2 * $::env(MACRO_ROWS_HALO_X)}]
    set count [expr {$count + $height / $row * (2 - $width / $tap_pitch)}]
  }
  return $count
}

if {$::env(OUTLINE_CORE_SIZE) ne ""} {
  lassign $::env(OUTLINE_CORE_SIZE) core_width core_height
} else {
  set core_area [expr {($synth_area + $scan_growth) / $::env(OUTLINE_UTILIZATION)}]
  for {set pass 0} {$pass < 4} {incr pass} {
    set core_height [expr {round(sqrt($core_area / $::env(OUTLINE_ASPECT)) / $row) * $row}]
    set core_width [expr {round($core_height * $::env(OUTLINE_ASPECT) / $site) * $site}]
    set taps [tap_count $core_width $core_height $macros $row $tap_pitch]
    set core_area [expr {($synth_area + $scan_growth + $taps * $tap_area) / $::env(OUTLINE_UTILIZATION)}]
  }
}
set taps [tap_count $core_width $core_height $macros $row $tap_pitch]
set start_area [expr {$synth_area + $scan_growth + $taps * $tap_area}]

set margin $::env(OUTLINE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "synth_area_um2 %.1f" $synth_area]
puts $report [format "scan_growth_um2 %.1f" $scan_growth]
puts $report [format "tap_area_um2 %.1f" [expr {$taps * $tap_area}]]
puts $report [format "start_area_um2 %.1f" $start_area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "start_utilization %.4f" [expr {$start_area / ($core_width * $core_height)}]]
close $report
puts [format "outline: %.1f um2 of cells and macros, %.1f um2 of scan growth, about %d taps, core %.3f x %.3f um" \
  $synth_area $scan_growth [expr {round($taps)}] $core_width $core_height]
