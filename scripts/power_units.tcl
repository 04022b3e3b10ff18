# units by instance name, first match wins. repair and hold buffers sit at the top level of the netlist,
# whatever unit they serve, so they stand in rows of their own.
set units {
  lanes {^g_lane\[\d+\]\.u_lane/}
  "reduction and accumulator" {^u_(reduce|accum)/}
  filter {^u_filter/}
  queue {^u_cand_queue/}
  "heap bank 0" {^u_bank\[0\]\.u_heap_bank/}
  "heap bank 1" {^u_bank\[1\]\.u_heap_bank/}
  "heap bank 2" {^u_bank\[2\]\.u_heap_bank/}
  "heap bank 3" {^u_bank\[3\]\.u_heap_bank/}
  command {^u_cmd/}
  result {^u_result/}
  "ring and registers" {^u_(csr|ring_node)/}
  "stream input" {^u_vec_in/}
  "query store" {^u_query/}
  "hold buffers" {^hold\d+$}
  "repair and port buffers" {^(place|input|output|rebuffer|split|wire|clone|load_slew)\d+$}
  "resets and ties" {^(u_core_reset|u_ring_reset)/|^_\d+__\d+$}
  spares {^spare_}
}
if {[info exists ::env(POWER_UNITS_FAULT)] && $::env(POWER_UNITS_FAULT)} {
  dict set units lanes {^u_lane\[\d+\]/}
}
set rows [concat [dict keys $units] {"other top level" "clock tree" SRAMs}]

set scene [sta::cmd_scene]
set figures {}
set lanes {}
foreach row $rows {
  dict set figures $row {0 0 0 0 0}
}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    fail "instance $name has no Liberty cell"
  }
  set row ""
  if {[string match fakeram* [get_name $cell]]} {
    set row SRAMs
  } elseif {[string match clkload* $name]} {
    # the tree builder's dummy loads hang on clock nets and drive nothing
    set row "clock tree"
  } else {
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_driver] && [sta::is_clock $pin]} {
        set row "clock tree"
        break
      }
    }
    $pins finish
  }
  if {$row eq ""} {
    dict for {unit pattern} $units {
      if {[regexp $pattern $name]} {
        set row $unit
        break
      }
    }
  }
  if {$row eq ""} {
    set row "other top level"
  }
  if {[regexp {^g_lane\[(\d+)\]} $name -> lane]} {
    dict set lanes $lane 1
  }
  set sums {}
  foreach figure [dict get $figures $row] part [concat 1 [lrange [sta::instance_power $inst $scene] 0 3]] {
    lappend sums [expr {$figure + $part}]
  }
  dict set figures $row $sums
}

# every named unit is found, and the rows add up to the design's total
foreach row [dict keys $units] {
  if {[lindex [dict get $figures $row] 0] == 0} {
    fail "unit '$row' matches no instance ([dict get $units $row])"
  }
}
set design_total [lindex $power 3]
set sum 0
foreach row $rows {
  set sum [expr {$sum + [lindex [dict get $figures $row] 4]}]
}
if {abs($sum - $design_total) > 1e-3 * $design_total} {
  fail [format "the units add up to %.4f mW, the design to %.4f mW" [expr {$sum * 1e3}] [expr {$design_total * 1e3}]]
}

set titles {workload "full rate" quarter "one beat in four" idle "idle, clock running"}
set title [expr {[dict exists $titles $::env(RUN)] ? [dict get $titles $::env(RUN)] : $::env(RUN)}]
set handle [open $units_report w]
puts $handle "power by unit: $title (bench run $::env(RUN)), typical corner, final netlist with extracted parasitics"
puts $handle [format "annotated pins: %d of %d (%.1f%%)" $annotated [expr {$annotated + $missing}] \
  [expr {100.0 * $annotated / ($annotated + $missing)}]]
puts $handle ""
puts $handle [format "%-26s %7s %10s %10s %10s %10s %9s" unit cells internal switching leakage total "of cells"]
puts $handle [format "%-26s %7s %10s %10s %10s %10s %9s" "" "" mW mW mW mW %]
foreach row $rows {
  lassign [dict get $figures $row] count internal switching leakage row_total
  set label $row
  if {$row eq "lanes"} {
    set label "lanes ([dict size $lanes])"
  }
  set share [expr {$row eq "SRAMs" ? "" : [format %.1f [expr {100.0 * $row_total / $cells}]]}]
  puts $handle [format "%-26s %7d %10.4f %10.4f %10.4f %10.4f %9s" $label $count [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$row_total * 1e3}] $share]
}
puts $handle [format "%-26s %7s %10s %10s %10s %10.4f %9.1f" "standard cells" "" "" "" "" [expr {$cells * 1e3}] 100.0]
puts $handle [format "%-26s %7s %10s %10s %10s %10.4f" "total with SRAMs" "" "" "" "" [expr {$design_total * 1e3}]]
close $handle
puts "power ($::env(RUN)): by unit in $units_report"
