# spare groups on a grid over the standard-cell area and up each channel between macros, placed among the
# globally placed logic so that detailed placement legalizes them with the rest
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/3_3_place_logic.odb
source flow/design_queries.tcl
source flow/spare_queries.tcl
set block [ord::get_db_block]
set db [ord::get_db]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# grid over the core at no more than SPARE_PITCH, so that no point is farther than half the cell's diagonal
# from the group at its centre
set core [$block getCoreArea]
set pitch $::env(SPARE_PITCH)
set columns [expr {int(ceil([um [$core dx]] / $pitch))}]
set rows [expr {int(ceil([um [$core dy]] / $pitch))}]
set step_x [expr {[um [$core dx]] / $columns}]
set step_y [expr {[um [$core dy]] / $rows}]
puts [format "spares: grid of %d by %d at %.2f by %.2f um" $columns $rows $step_x $step_y]

# standard-cell area: the rows, outside every blockage
set row_boxes [lmap row [$block getRows] {$row getBBox}]
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
proc inside {box x y} {
  return [expr {$x >= [um [$box xMin]] && $x <= [um [$box xMax]] && $y >= [um [$box yMin]] && $y <= [um [$box yMax]]}]
}
proc in_cell_area {x y} {
  upvar row_boxes row_boxes blockages blockages
  foreach box $blockages {
    if {[inside $box $x $y]} {
      return 0
    }
  }
  foreach box $row_boxes {
    if {[inside $box $x $y]} {
      return 1
    }
  }
  return 0
}

# channels: the gap between two macros side by side over their common height, where the grid's points fall on
# macros and pin keep-outs. each channel gets a column of its own at the middle of its free rows.
set macros [lsort -real -index 0 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}]]
set channels {}
for {set i 0} {$i < [llength $macros] - 1} {incr i} {
  lassign [lindex $macros $i] left_lx left_ly left_ux left_uy
  lassign [lindex $macros [expr {$i + 1}]] right_lx right_ly right_ux right_uy
  set bottom [expr {max($left_ly, $right_ly)}]
  set top [expr {min($left_uy, $right_uy)}]
  if {$top <= $bottom || $right_lx - $left_ux > 2 * $pitch} continue
  set mid_y [expr {($bottom + $top) / 2}]
  set free {}
  for {set x $left_ux} {$x <= $right_lx} {set x [expr {$x + 0.054}]} {
    if {[in_cell_area $x $mid_y]} {
      lappend free $x
    }
  }
  if {![llength $free]} {
    utl::error FLW 930 "spares: the channel east of x = $left_ux um has no free row"
  }
  set x [expr {([lindex $free 0] + [lindex $free end]) / 2}]
  lappend channels [list $left_ux $right_lx $bottom $top $x]
  puts [format "spares: channel %d at x = %.2f um, rows free from %.2f to %.2f um, from y = %.2f to %.2f um" \
    [llength $channels] $x [lindex $free 0] [lindex $free end] $bottom $top]
}
proc in_channel {x y} {
  upvar channels channels
  set index 0
  foreach channel $channels {
    incr index
    lassign $channel lx ux bottom top
    if {$x > $lx && $x < $ux && $y > $bottom && $y < $top} {
      return $index
    }
  }
  return 0
}

# group sites: the grid's points in the standard-cell area, and in each channel a point at each grid row. a
# point on a macro, its halo or a pin keep-out moves to the nearest free row within half a step, since dropping
# it leaves the rows along that macro's edge too far from a group; a point farther in is dropped.
proc free_site {x y reach} {
  upvar row_boxes row_boxes blockages blockages channels channels
  for {set offset 0.0} {$offset <= $reach} {set offset [expr {$offset + 0.27}]} {
    foreach {dx dy} [list 0 $offset 0 -$offset $offset 0 -$offset 0] {
      set site_x [expr {$x + $dx}]
      set site_y [expr {$y + $dy}]
      if {![in_channel $site_x $site_y] && [in_cell_area $site_x $site_y]} {
        return [list $site_x $site_y]
      }
    }
  }
  return ""
}
set sites {}
set moved 0
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {[um [$core yMin]] + ($row + 0.5) * $step_y}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[um [$core xMin]] + ($column + 0.5) * $step_x}]
    if {[in_channel $x $y]} continue
    set site [free_site $x $y [expr {min($step_x, $step_y) / 2}]]
    if {$site eq ""} continue
    if {$site ne [list $x $y]} {
      incr moved
    }
    lappend sites [list $column $row {*}$site]
  }
  set index 0
  foreach channel $channels {
    incr index
    lassign $channel lx ux bottom top x
    if {$y > $bottom && $y < $top} {
      lappend sites [list ch$index $row $x $y]
    }
  }
}

# a group in one row centred on its site, every input on the group's tie cell and every output open. the gates,
# tie cells and tie nets are dont_touch, which keeps repair off them. the flop is not, because a dont_touch flop
# stops the tree builder, and nothing clocks it, so no repair step sees it.
set group_width 0
foreach {function master_name} $::spare_functions {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 931 "spares: no cell $master_name"
  }
  incr group_width [$master getWidth]
}
set placed 0
set handle [open $::env(RESULTS_DIR)/spares.txt w]
foreach site $sites {
  lassign $site column row x y
  set prefix "spare_${column}_$row"
  set tie_net [odb::dbNet_create $block "${prefix}_tie"]
  set cursor [expr {[ord::microns_to_dbu $x] - $group_width / 2}]
  set bottom [ord::microns_to_dbu $y]
  foreach {function master_name} $::spare_functions {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "${prefix}_$function"]
    $inst setLocation $cursor $bottom
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + [$master getWidth]}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || ($function eq "tielo" && [$iterm isOutputSignal])} {
        $iterm connect $tie_net
      }
    }
    incr placed
  }
  puts $handle [format "%s %.3f %.3f" $prefix $x $y]
}
close $handle

# the supplies first, since global_connect skips a dont_touch instance
global_connect
foreach inst [$block getInsts] {
  if {[regexp $::spare_pattern [$inst getName] -> column row function] && $function ne "flop"} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spares: [llength $sites] groups, $moved of them moved off a macro's edge, $placed cells"

foreach problem [spare_problems $block] {
  if {[string match "* is not fixed *" $problem]} continue
  utl::error FLW 932 "spares: $problem"
}
write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
