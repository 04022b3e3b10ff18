# the placer leaves the output buffers of buffer_ports beside their logic, up to 64 um from the pin in run r12.
# the block's timing model leaves out that wire's resistance times the load, so each buffer is moved next to
# its pin (beside a macro that covers the pin) and the long wire comes ahead of it, inside the arc.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

proc port_buffer_driver {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1} {
    return ""
  }
  set inst [lindex $drivers 0]
  # buffer_ports names its buffers output<n>; any other driver is the design's own
  if {![string match output* [$inst getName]] || ![[$inst getMaster] isCore]} {
    return ""
  }
  return $inst
}

set moved 0
set farthest 0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set inst [port_buffer_driver $bterm]
  if {$inst eq ""} continue
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set pin [$bterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($px - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($py - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  foreach box $macros {
    if {$x + $width > [$box xMin] && $x < [$box xMax] && $y + $height > [$box yMin] && $y < [$box yMax]} {
      # nearest side of the macro
      set left [expr {[$box xMin] - $width}]
      set right [$box xMax]
      set below [expr {[$box yMin] - $height}]
      set above [$box yMax]
      set best ""
      foreach {cx cy} [list $left $y $right $y $x $below $x $above] {
        if {$cx < [$core xMin] || $cx + $width > [$core xMax] || $cy < [$core yMin] || $cy + $height > [$core yMax]} {
          continue
        }
        set cost [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $cx $cy]
        }
      }
      if {$best ne ""} {
        lassign $best - x y
      }
    }
  }
  lassign [$inst getLocation] ox oy
  set before [expr {(abs($ox + $width / 2 - $px) + abs($oy + $height / 2 - $py)) / 1000.0}]
  set farthest [expr {max($farthest, $before)}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  incr moved
}
puts [format "port buffers: %d output buffers moved to their pins, the farthest from %.1f um" $moved $farthest]
if {$moved == 0} {
  puts "FAIL port buffers: no output buffer found (buffer_ports names them output<n>)"
  exit 1
}
