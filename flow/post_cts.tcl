source flow/design_queries.tcl
source flow/clock_report.tcl
set block [ord::get_db_block]
set tree_buffer [lindex $::env(CTS_BUF_LIST) 0]

# buffers in series ahead of each root pin, as many as its lag takes in steps
proc delay_roots {lags step tree_buffer} {
  dict for {root lag} $lags {
    set count [expr {int($lag / $step + 0.5)}]
    lassign [[$root getInst] getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $tree_buffer -load_pins [get_pins [pin_name $root]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_delay -net_name clock_delay_net
    }
  }
}

# leaf buffers at their registers. the tree builder can leave a leaf buffer across a bank SRAM from its cluster
# (33 um of leaf wire and 160 ps of slew in the first 32-lane run), so a buffer that drives only registers and
# gates is moved to the centre of its loads with its dummy loads, and legalization finds it the nearest row.
set moved 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set sum_x 0
  set sum_y 0
  set sinks 0
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set name [[$load getMaster] getName]
    if {[string match clkload* [$load getName]]} {
      lappend dummies $load
      continue
    }
    if {[[$load getMaster] isBlock] || [string match BUF* $name]} {
      set sinks 0
      break
    }
    set box [$load getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr sinks
  }
  if {!$sinks} continue
  set x [expr {$sum_x / $sinks}]
  set y [expr {$sum_y / $sinks}]
  lassign [$inst getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) < [ord::microns_to_dbu 10]} continue
  foreach cell [concat $inst $dummies] {
    $cell setLocation $x $y
  }
  incr moved
}
puts "cts: $moved leaf clock buffers moved to the centre of their registers"
detailed_placement

# long leaves are split. the tree builder's clusters serve the registers of the root net only, and the subtree
# of a clock gate can end in a leaf whose registers lie 70 um apart (u_cmd's scan gate in run r10). the buffer of
# such a leaf is cloned onto the same parent net, and its registers are shared out by halving the group along its
# longer side until each part spans at most CLOCK_LEAF_SPAN in width and height together.
proc leaf_groups {loads limit} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $limit || [llength $loads] < 2} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] [leaf_groups [lrange $sorted $half end] $limit]]
}

set limit [ord::microns_to_dbu $::env(CLOCK_LEAF_SPAN)]
set clones 0
set split 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock] || [string match BUF* [[$load getMaster] getName]]} {
      set loads {}
      break
    }
    set box [$load getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {![llength $loads]} continue
  set groups [leaf_groups $loads $limit]
  if {[llength $groups] < 2} continue
  incr split
  set parent [[$inst findITerm A] getNet]
  foreach group [lrange $groups 1 end] {
    incr clones
    set clone [odb::dbInst_create $block [$inst getMaster] clock_split_$clones]
    set clone_net [odb::dbNet_create $block clock_split_net_$clones]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect $parent
    [$clone findITerm Y] connect $clone_net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $clone_net
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $clone setPlacementStatus PLACED
  }
  set sum_x 0
  set sum_y 0
  foreach load [lindex $groups 0] {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  $inst setLocation [expr {$sum_x / [llength [lindex $groups 0]]}] [expr {$sum_y / [llength [lindex $groups 0]]}]
}
puts "cts: $split leaves longer than $::env(CLOCK_LEAF_SPAN) um split, $clones buffers added"
global_connect
detailed_placement

# the SRAMs are clocked SRAM_CLOCK_LEAD ahead of the registers' mean at the slow corner. their inputs come
# straight from flops and then meet the macros' hold time without buffers, and the read paths gain the same time.
set ::clock_tree_built 1
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set register_mean [expr {[dict get $clock_means slow] * 1e12}]
set goal [expr {$register_mean - $::env(SRAM_CLOCK_LEAD)}]
puts [format "cts: core registers' mean latency %.1f ps at the slow corner, SRAM goal %.1f ps" $register_mean $goal]

# nets of the free-running core tree that are early enough to leave room for an SRAM's own buffer and wire
set tree_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match BUF* [$master getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [ungated_port [$inst findITerm A]] ne "clk"} continue
  if {[get_property [get_pins [$inst getName]/Y] arrival_max_rise] > $goal - 2 * $::env(CLOCK_DELAY_STEP)} continue
  lassign [$inst getLocation] x y
  lappend tree_nets [list $net $x $y]
}
if {![llength $tree_nets]} {
  utl::error FLW 931 "the core tree has no net early enough for the SRAMs"
}

# each SRAM clock pin gets a tree buffer of its own beside its pin, fed from the nearest of those nets, so that
# the wire to the pin loads no gate on that net. legalization moves the buffer out of the halo to the first row.
set buffer_master [[ord::get_db] findMaster $tree_buffer]
set lags [dict create]
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set sram [$block findInst $inst_name]
  set iterm [$sram findITerm $pin_name]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach candidate $tree_nets {
    lassign $candidate net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  lassign $best net distance

  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set sram_box [$sram getBBox]
  if {[pin_edge $sram] eq "west"} {
    set x [expr {[$sram_box xMin] - [$buffer_master getWidth]}]
  } else {
    set x [$sram_box xMax]
  }
  $buffer setLocation $x [expr {min($pin_y, [[$block getCoreArea] yMax] - [$buffer_master getHeight])}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set branch [odb::dbNet_create $block "sram_clock_$index"]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  puts [format "cts: %s/%s on its own buffer, fed from %s %.1f um away" $inst_name $pin_name [$net getName] \
    [ord::dbu_to_microns $distance]]
  incr index
}

# then each SRAM branch is delayed to its goal like the register branches
proc sram_latencies {block} {
  set latencies [dict create]
  foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name
    set clock [[$block findInst $inst_name] findITerm $pin_name]
    dict set latencies [[$block findInst sram_clock_buffer_[dict size $latencies]] findITerm A] \
      [get_property [get_pins [pin_name $clock]] arrival_max_rise]
  }
  return $latencies
}
for {set pass 1} {$pass <= 2} {incr pass} {
  estimate_parasitics -placement
  delay_roots [dict map {root latency} [sram_latencies $block] {expr {$goal - $latency}}] $::env(CLOCK_DELAY_STEP) $tree_buffer
}
estimate_parasitics -placement
set srams [dict values [sram_latencies $block]]
puts [format "cts: SRAMs clocked at %.1f to %.1f ps against %.1f ps" [tcl::mathfunc::min {*}$srams] \
  [tcl::mathfunc::max {*}$srams] $goal]

# port budgets count from the built tree, so the constraints are read again before repair
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# registers on port paths are brought to the mean arrival at the end of this stage, on global routes
# (flow/port_clock.tcl), since the estimate here reads long clock nets short
detailed_placement
estimate_parasitics -placement
# a snapshot before repair, from which repair settings are judged without rebuilding the tree
write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb
clock_report
if {$::env(CTS_STOP_BEFORE_REPAIR)} {
  exit
}
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
clock_report
clock_slew_report

# repair buffers join the supplies
global_connect

# port registers judged again on global routes, with delay buffers removed ahead of late ones
if {$::env(PORT_CLOCK_LATE) > 0} {
  source flow/port_clock.tcl
}
