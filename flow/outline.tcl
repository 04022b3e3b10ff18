# the core is sized from the synthesized cells and macros, unless OUTLINE_CORE_SIZE fixes it
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set synth_area [expr {$cell_area + $macro_area}]

# rows are 0.27 um high and sites 0.054 um wide
set row 0.27
set site 0.054
if {$::env(OUTLINE_CORE_SIZE) ne ""} {
  lassign $::env(OUTLINE_CORE_SIZE) core_width core_height
} else {
  set core_area [expr {$synth_area / $::env(OUTLINE_UTILIZATION)}]
  set core_height [expr {round(sqrt($core_area / $::env(OUTLINE_ASPECT)) / $row) * $row}]
  set core_width [expr {round($core_height * $::env(OUTLINE_ASPECT) / $site) * $site}]
}

set margin $::env(OUTLINE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "synth_area_um2 %.1f" $synth_area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "start_utilization %.4f" [expr {$synth_area / ($core_width * $core_height)}]]
close $report
puts [format "outline: %.1f um2 of cells and macros, core %.3f x %.3f um" $synth_area $core_width $core_height]
