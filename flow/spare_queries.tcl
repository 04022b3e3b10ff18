# contents of one spare group, by function. the kit has no 2:1 mux cell, so the group's mux is an AO22 whose
# select complement comes from one of the group's inverters
set ::spare_functions {
  flop    DFFHQNx1_ASAP7_75t_L
  nand2_0 NAND2x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0  NOR2x1_ASAP7_75t_R
  nor2_1  NOR2x1_ASAP7_75t_R
  inv_0   INVx1_ASAP7_75t_R
  inv_1   INVx1_ASAP7_75t_R
  aoi22   AOI22x1_ASAP7_75t_R
  oai22   OAI22x1_ASAP7_75t_R
  xor2    XOR2x1_ASAP7_75t_R
  mux2    AO22x1_ASAP7_75t_R
  buf     BUFx2_ASAP7_75t_R
  tielo   TIELOx1_ASAP7_75t_R
}
set ::spare_pattern {^spare_([a-z0-9]+)_([0-9]+)_([a-z0-9_]+)$}

proc is_spare {inst} {
  return [regexp $::spare_pattern [$inst getName]]
}

# spare instances by group, each group a dict of function to instance
proc spare_groups {block} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp $::spare_pattern [$inst getName] -> column row function]} {
      dict set groups "${column}_$row" $function $inst
    }
  }
  return $groups
}

# what is wrong with the spares of block, against the spares of reference where one is given: a group short of
# a function, a spare of another master, not fixed, moved or turned, an input off its group's tie net, an output
# that drives a net, or a tie net that reaches anything but its group
proc spare_problems {block {reference ""}} {
  set problems {}
  set groups [spare_groups $block]
  if {![dict size $groups]} {
    return [list "no spare group found"]
  }
  dict for {group cells} $groups {
    foreach {function master} $::spare_functions {
      if {![dict exists $cells $function]} {
        lappend problems "group $group has no $function"
      }
    }
    dict for {function inst} $cells {
      if {![dict exists $::spare_functions $function]} {
        lappend problems "[$inst getName] is not a spare function"
        continue
      }
      if {[[$inst getMaster] getName] ne [dict get $::spare_functions $function]} {
        lappend problems "[$inst getName] is a [[$inst getMaster] getName], expected [dict get $::spare_functions $function]"
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend problems "[$inst getName] is not fixed ([$inst getPlacementStatus])"
      }
    }
    if {![dict exists $cells tielo]} continue
    set tie [[dict get $cells tielo] findITerm L]
    set tie_net [$tie getNet]
    if {$tie_net eq "NULL"} {
      lappend problems "group $group has its tie cell unconnected"
      continue
    }
    if {[$tie_net getSigType] eq "CLOCK"} {
      lappend problems "tie net [$tie_net getName] of group $group is a clock net"
    }
    foreach iterm [$tie_net getITerms] {
      if {[[$iterm getInst] getName] ni [lmap inst [dict values $cells] {$inst getName}]} {
        lappend problems "tie net [$tie_net getName] of group $group reaches [pin_name $iterm]"
      }
    }
    if {[llength [$tie_net getBTerms]]} {
      lappend problems "tie net [$tie_net getName] of group $group reaches a port"
    }
    dict for {function inst} $cells {
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
          if {$net ne "NULL" && [$net getId] != [$tie_net getId] && [clock_port $iterm] ne ""} {
            lappend problems "[pin_name $iterm] is on a clock net of [clock_port $iterm]"
          } elseif {$net eq "NULL" || [$net getId] != [$tie_net getId]} {
            lappend problems "[pin_name $iterm] is not tied low by its group"
          }
        } elseif {$iterm ne $tie && $net ne "NULL"} {
          lappend problems "[pin_name $iterm] drives net [$net getName]"
        }
      }
    }
  }

  # the same spares as the reference, of the same master, in the same place
  if {$reference ne ""} {
    set before [dict create]
    foreach inst [$reference getInsts] {
      if {[is_spare $inst]} {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
      }
    }
    foreach inst [$block getInsts] {
      if {![is_spare $inst]} continue
      set name [$inst getName]
      if {![dict exists $before $name]} {
        lappend problems "$name is not in the reference layout"
        continue
      }
      lassign [dict get $before $name] master origin orient
      if {[[$inst getMaster] getName] ne $master} {
        lappend problems "$name is resized from $master to [[$inst getMaster] getName]"
      }
      if {[$inst getOrigin] ne $origin || [$inst getOrient] ne $orient} {
        lappend problems "$name is moved from $origin $orient to [$inst getOrigin] [$inst getOrient]"
      }
      dict unset before $name
    }
    foreach name [dict keys $before] {
      lappend problems "$name of the reference layout is missing"
    }
  }
  return $problems
}

# points of the rows farther than reach from every group, the distance taken to the group's bounding box. the
# rows are sampled every micron along both edges, so a sample must lie within reach less half a micron.
proc spare_reach_problems {block reach} {
  set bin 15.0
  set boxes [dict create]
  dict for {group cells} [spare_groups $block] {
    set box ""
    foreach inst [dict values $cells] {
      set cell [$inst getBBox]
      set edges [list [ord::dbu_to_microns [$cell xMin]] [ord::dbu_to_microns [$cell yMin]] \
        [ord::dbu_to_microns [$cell xMax]] [ord::dbu_to_microns [$cell yMax]]]
      if {$box eq ""} {
        set box $edges
      } else {
        set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
          [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
      }
    }
    dict set boxes $group $box
  }
  if {![dict size $boxes]} {
    return [list "no spare group found"]
  }

  # groups by bin, each bin listing the groups whose box comes within reach of it
  array set near {}
  dict for {group box} $boxes {
    lassign $box lx ly ux uy
    for {set i [expr {int(floor(($lx - $reach) / $bin))}]} {$i <= int(floor(($ux + $reach) / $bin))} {incr i} {
      for {set j [expr {int(floor(($ly - $reach) / $bin))}]} {$j <= int(floor(($uy + $reach) / $bin))} {incr j} {
        lappend near($i,$j) $box
      }
    }
  }

  set limit [expr {$reach - 0.5}]
  set problems {}
  set samples 0
  set worst 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set lx [ord::dbu_to_microns [$box xMin]]
    set ux [ord::dbu_to_microns [$box xMax]]
    foreach y [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]] {
      for {set x $lx} {$x <= $ux + 1e-6} {set x [expr {$x + 1.0 < $ux || $x >= $ux ? $x + 1.0 : $ux}]} {
        incr samples
        set nearest 1e9
        set key "[expr {int(floor($x / $bin))}],[expr {int(floor($y / $bin))}]"
        if {[info exists near($key)]} {
          foreach group $near($key) {
            lassign $group gx0 gy0 gx1 gy1
            set dx [expr {max($gx0 - $x, 0.0, $x - $gx1)}]
            set dy [expr {max($gy0 - $y, 0.0, $y - $gy1)}]
            set nearest [expr {min($nearest, hypot($dx, $dy))}]
          }
        }
        if {$nearest > $worst} {
          set worst $nearest
          set worst_point [format "%.2f %.2f" $x $y]
        }
        if {$nearest > $limit && [llength $problems] < 10} {
          lappend problems [format "point (%.2f, %.2f) um of row %s is %s from the nearest spare group" $x $y \
            [$row getName] [expr {$nearest > 1e8 ? "more than $reach um" : [format "%.2f um" $nearest]}]]
        }
      }
    }
  }
  set ::spare_reach_summary [format "%d rows sampled at %d points, the farthest %s from a group at (%s), limit %.2f um" \
    [llength [$block getRows]] $samples [expr {$worst > 1e8 ? "more than $reach um" : [format "%.2f um" $worst]}] \
    $worst_point $limit]
  return $problems
}
