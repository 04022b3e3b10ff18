# the placed design against the floorplan and scan targets
source flow/design_queries.tcl
set placed [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $placed
set block [ord::get_db_block]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# outline: a 1.6:1 core sized for the starting utilization from the synthesized area
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set outline [dict create]
set handle [open $::env(REPORTS_DIR)/outline.txt r]
foreach line [split [string trim [read $handle]] "\n"] {
  dict set outline [lindex $line 0] [lrange $line 1 end]
}
close $handle
set start [expr {[dict get $outline start_area_um2] / ($core_width * $core_height)}]
if {abs($start - $::env(OUTLINE_UTILIZATION)) > 0.005} {
  fail [format "starting utilization %.3f, target %.3f" $start $::env(OUTLINE_UTILIZATION)]
}
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $::env(OUTLINE_ASPECT)) > 0.01} {
  fail [format "core aspect %.3f, target %.3f" $aspect $::env(OUTLINE_ASPECT)]
}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "outline: core %.3f x %.3f um (%.3f:1), die %.3f x %.3f um, start %.1f%%, placed %.1f%%" \
  $core_width $core_height $aspect [um [$die dx]] [um [$die dy]] [expr {100 * $start}] \
  [expr {100 * $used / ($core_width * $core_height)}]]

# macros: query SRAM west at mid height with its pins east, banks upright and flush top with pins west
set query [instances_of fakeram7_64x256]
set banks [instances_of fakeram_256x128]
if {[llength $query] != 1 || [llength $banks] != 4} {
  fail "expected one query SRAM and four bank SRAMs, found [llength $query] and [llength $banks]"
}
set tolerance [ord::microns_to_dbu 0.05]
foreach inst $query {
  set box [$inst getBBox]
  if {[pin_edge $inst] ne "east" || [$inst getOrient] ne "MY"} {
    fail "[$inst getName] is [$inst getOrient] with its pins [pin_edge $inst], expected MY with pins east"
  }
  if {[$box xMin] - [$core xMin] > $tolerance} {
    fail "[$inst getName] is not on the west core edge"
  }
  if {abs(([$box yMin] + [$box yMax]) / 2 - ([$core yMin] + [$core yMax]) / 2) > [ord::microns_to_dbu 1]} {
    fail "[$inst getName] is not at mid height"
  }
}
set east_edge 0
foreach inst $banks {
  set box [$inst getBBox]
  if {[pin_edge $inst] ne "west" || [$inst getOrient] ne "R0"} {
    fail "[$inst getName] is [$inst getOrient] with its pins [pin_edge $inst], expected R0 with pins west"
  }
  if {[$core yMax] - [$box yMax] > $tolerance} {
    fail "[$inst getName] is not flush with the top core edge"
  }
  if {[$box xMin] < [[[lindex $query 0] getBBox] xMax]} {
    fail "[$inst getName] is not east of the query SRAM"
  }
  set east_edge [expr {max($east_edge, [$box xMax])}]
}
if {[$core xMax] - $east_edge > $tolerance} {
  fail "no bank SRAM is flush with the east core edge"
}

# keep-outs: no rows within the halo in front of each pin edge, and a blockage beyond it
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set keepout [ord::microns_to_dbu $::env(PIN_KEEPOUT)]
foreach inst [concat $query $banks] {
  set box [$inst getBBox]
  if {[pin_edge $inst] eq "east"} {
    set halo_strip [list [$box xMax] [expr {[$box xMax] + $halo}]]
    set blockage_strip [list [expr {[$box xMax] + $halo}] [expr {[$box xMax] + $halo + $keepout}]]
  } else {
    set halo_strip [list [expr {[$box xMin] - $halo}] [$box xMin]]
    set blockage_strip [list [expr {[$box xMin] - $halo - $keepout}] [expr {[$box xMin] - $halo}]]
  }
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < [lindex $halo_strip 1] && [$area xMax] > [lindex $halo_strip 0] \
        && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
      fail "row [$row getName] reaches into the pin halo of [$inst getName]"
      break
    }
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [lindex $blockage_strip 0] && [$area xMax] >= [lindex $blockage_strip 1] \
        && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no placement blockage in front of the pin edge of [$inst getName]"
  }
}

# pins: side and span per interface, on the platform's pin layers
set query_box [[lindex $query 0] getBBox]
set banks_lx [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] xMin}]]
set banks_ly [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] yMin}]]
set middle [expr {[$die xMax] / 2}]
set half_span [ord::microns_to_dbu 75]
set rules [list \
  {vec_*} bottom [expr {$middle - $half_span}] [expr {$middle + $half_span}] \
  {cmd_*} top [$core xMin] [$query_box xMax] \
  {ring_* clk_ring rst_ring_n} top [$query_box xMax] [expr {$banks_lx - [ord::microns_to_dbu 16]}] \
  {res_*} top [expr {$banks_lx - [ord::microns_to_dbu 16]}] [expr {$banks_lx - [ord::microns_to_dbu 1]}] \
  {clk rst_n} left [$core yMin] [$query_box yMin] \
  {scan_in* scan_en test_mode} left [$query_box yMax] [$core yMax] \
  {scan_out*} right [$core yMin] $banks_ly]
set layers [dict create bottom $::env(IO_PLACER_V) top $::env(IO_PLACER_V) left $::env(IO_PLACER_H) right $::env(IO_PLACER_H)]
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getName] ne "M9"} {
          fail "supply pin $name has a shape on [[$shape getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set expected ""
  foreach {patterns side from to} $rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected [list $side $from $to]
        break
      }
    }
    if {$expected ne ""} break
  }
  if {$expected eq ""} {
    fail "pin $name has no place in the floorplan"
    continue
  }
  lassign $expected side from to
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    fail "pin $name is not placed"
    continue
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set distances [dict create bottom [expr {$y - [$die yMin]}] top [expr {[$die yMax] - $y}] \
    left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}]]
  set found [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  set along [expr {$side in {bottom top} ? $x : $y}]
  set layer [[$shape getTechLayer] getName]
  if {$found ne $side || $along < $from || $along > $to} {
    fail [format "pin %s at %.2f %.2f, expected on the %s edge from %.2f to %.2f um" $name [um $x] [um $y] $side [um $from] [um $to]]
  } elseif {$layer ne [dict get $layers $side]} {
    fail "pin $name on $layer, expected [dict get $layers $side]"
  }
  incr checked
}
puts "pins: $checked signal pins checked"

# supply feed: every M9 strap carries at least one of the sources that the drop analysis reads
set sources_file [expr {[info exists ::env(POWER_SOURCES)] ? $::env(POWER_SOURCES) : "$::env(RESULTS_DIR)/power_sources.toml"}]
set handle [open $sources_file r]
set sources_text [read $handle]
close $handle
foreach name {VDD VSS} {
  if {![regexp "sources\\.$name = \\\[(\[^=\]*)\\\]\\s*(\n|\$)" $sources_text -> list]} {
    fail "no sources for $name in $sources_file"
    continue
  }
  set points [regexp -all -inline {[-0-9.]+, [-0-9.]+} $list]
  set straps 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
      incr straps
      set fed 0
      foreach point $points {
        lassign [split $point ","] x y
        set x [ord::microns_to_dbu [string trim $x]]
        set y [ord::microns_to_dbu [string trim $y]]
        if {$x >= [$shape xMin] && $x <= [$shape xMax] && $y >= [$shape yMin] && $y <= [$shape yMax]} {
          set fed 1
          break
        }
      }
      if {!$fed} {
        fail [format "M9 strap of %s at x %.3f um has no source" $name [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]]
      }
    }
  }
  puts "supply: $straps M9 straps of $name, [llength $points] sources"
}

# routing layers: signals on M2 to M7, M8 and M9 for power only
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "signals route on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), expected M2 to M7"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        fail "net [$net getName] has a wire on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}

# scan: eight chains, 0 to 6 on clk and 7 on clk_ring, balanced, and every flop but the synchronizers in one
set sync_paths [synchronizer_paths [netlist_modules $::env(RESULTS_DIR)/1_2_yosys.v] $::env(DESIGN_NAME) ""]
proc scan_sinks {net} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend sinks [list flop $iterm]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend sinks {*}[scan_sinks $next]
      }
    }
  }
  return $sinks
}

source flow/spare_queries.tcl
set scan_flops 0
set plain_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    set chain_of([$inst getName]) ""
  } elseif {[is_spare $inst]} {
    incr spare_flops [string match DFF* $master]
  } elseif {[string match DFF* $master]} {
    incr plain_flops
    if {![in_synchronizer $inst $sync_paths]} {
      fail "flop [$inst getName] outside the synchronizers has no scan"
    }
  }
}
set lengths {}
set count [expr {$::env(SCAN_CORE_CHAINS) + 1}]
for {set chain 0} {$chain < $count} {incr chain} {
  set domain [expr {$chain < $::env(SCAN_CORE_CHAINS) ? "clk" : "clk_ring"}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  set length 0
  set ended 0
  set last ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      fail "chain $chain forks or stops after $length flops ([llength $sinks] scan loads)"
      break
    }
    lassign [lindex $sinks 0] kind sink
    if {$kind eq "port"} {
      if {[$sink getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on [$sink getName]"
      }
      set ended 1
      break
    }
    set inst [$sink getInst]
    if {[clock_port [$inst findITerm CLK]] ne $domain} {
      fail "chain $chain takes [$inst getName], which is not on $domain"
    }
    if {$chain_of([$inst getName]) ne ""} {
      fail "[$inst getName] sits in chains $chain_of([$inst getName]) and $chain"
    }
    set chain_of([$inst getName]) $chain
    set last $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {!$ended} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$last ne "" && [in_synchronizer $last $sync_paths]} {
    fail "chain $chain ends on synchronizer flop [$last getName]"
  }
  lappend lengths $length
}
set unchained [lmap name [array names chain_of] {
  if {$chain_of($name) ne ""} continue
  set name
}]
if {[llength $unchained]} {
  fail "[llength $unchained] scan flops are in no chain, among them [lrange [lsort $unchained] 0 4]"
}
set core_lengths [lrange $lengths 0 end-1]
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  fail "core chains are not balanced: $core_lengths"
}
puts "scan: [llength $lengths] chains of $lengths flops, $plain_flops synchronizer flops and $spare_flops spare flops outside"

# spares: whole, tied, fixed and near their sites, and within reach of every point of the rows
foreach problem [spare_problems $block] {
  fail "spare: $problem"
}
set sites [dict create]
set handle [open $::env(RESULTS_DIR)/spares.txt r]
while {[gets $handle line] >= 0} {
  lassign $line prefix x y
  dict set sites [string range $prefix 6 end] [list $x $y]
}
close $handle
set groups [spare_groups $block]
if {[lsort [dict keys $groups]] ne [lsort [dict keys $sites]]} {
  fail "spare groups differ from the sites of the spare stage"
}
set farthest 0.0
dict for {group cells} $groups {
  if {![dict exists $sites $group]} continue
  lassign [dict get $sites $group] x y
  dict for {function inst} $cells {
    set box [$inst getBBox]
    set distance [expr {hypot(([um [$box xMin]] + [um [$box xMax]]) / 2 - $x, ([um [$box yMin]] + [um [$box yMax]]) / 2 - $y)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $::env(SPARE_DISPLACEMENT)} {
      fail [format "spare: [$inst getName] lies %.2f um from its site" $distance]
    }
  }
}
foreach problem [spare_reach_problems $block $::env(SPARE_REACH)] {
  fail "spare: $problem"
}
puts [format "spares: %d groups, %d flops, within %.2f um of their sites; %s" [dict size $groups] $spare_flops $farthest \
  $::spare_reach_summary]

if {$failures} {
  puts "FLOORPLAN FAIL: $failures failures"
  exit 1
}
puts "FLOORPLAN PASS"
