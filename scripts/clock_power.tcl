# usage: sta -exit scripts/clock_power.tcl with NETLIST, SPEF, SDC, VCD, SCOPE, RUN, UNITS, SOURCE and RESULT; SPEF=none
# for a dry run
proc fail {message} {
  puts "FAIL clock power: $message"
  exit 1
}

foreach name {NETLIST SPEF SDC VCD SCOPE RUN UNITS SOURCE RESULT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
file delete $::env(RESULT)
foreach name {NETLIST SPEF SDC VCD UNITS} {
  if {![file exists $::env($name)] && !($name eq "SPEF" && $::env(SPEF) eq "none")} {
    fail "no file at $::env($name) ($name)"
  }
}

# the units' report of the same run
set handle [open $::env(UNITS)]
set units_text [read $handle]
close $handle
if {![regexp -line "^power by unit: .*\\(bench run $::env(RUN)\\)" $units_text]} {
  fail "$::env(UNITS) is not the power by unit of bench run $::env(RUN)"
}
set number {(-?[0-9.]+)}
set units {}
foreach line [split $units_text \n] {
  if {[regexp "^(\\S.*\\S)\\s+(\\d+)\\s+$number\\s+$number\\s+$number\\s+$number\\s*(\[0-9.\]*)\\s*$" $line -> \
    unit count internal switching leakage total share]} {
    dict set units [regsub { \(\d+\)$} $unit {}] [list $count $internal $switching $leakage $total]
  }
}
foreach unit {"clock tree" SRAMs} {
  if {![dict exists $units $unit]} {
    fail "$::env(UNITS) has no '$unit' row"
  }
}

# typical corner, as the power runs
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach flavour {RVT LVT SLVT} {
    set library $lib_dir/asap7sc7p5t_${group}_${flavour}_TT_nldm_$release.lib
    if {$group ne "SEQ"} {
      append library .gz
    }
    lappend libraries $library
  }
}
lappend libraries $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram_256x128.lib
foreach library $libraries {
  if {![file exists $library]} {
    fail "no TT Liberty at $library"
  }
  read_liberty $library
}

read_verilog $::env(NETLIST)
link_design levanzo_tkf
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$::env(SPEF) ne "none"} {
  read_spef $::env(SPEF)
}

read_vcd -scope $::env(SCOPE) $::env(VCD)
with_output_to_variable annotation {report_activity_annotation}
if {![regexp {unannotated\s+(\d+)} $annotation -> missing] || ![regexp {vcd\s+(\d+)} $annotation -> annotated]} {
  fail "no activity annotation report"
}
if {$annotated == 0 || $missing > 0.05 * ($annotated + $missing)} {
  fail "the trace annotates $annotated pins and leaves $missing without activity"
}
set scene [sta::cmd_scene]

# registers without the gates and SRAMs, and the clock ports
set registers [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  if {![get_property $inst is_clock_gate] && ![string match fakeram* [get_name [$inst liberty_cell]]]} {
    dict set registers [get_full_name $inst] $pin
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc driver_of {net} {
  set pins [$net pin_iterator]
  set driver ""
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} {
      set driver $pin
    }
  }
  $pins finish
  return $driver
}

proc input_of {inst} {
  set pins [$inst pin_iterator]
  set input ""
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load] && [get_property $pin direction] eq "input"} {
      set input $pin
    }
  }
  $pins finish
  return $input
}

proc output_net {inst} {
  set pins [$inst pin_iterator]
  set net NULL
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver] && [$pin net] ne "NULL"} {
      set net [$pin net]
    }
  }
  $pins finish
  return $net
}

# what a clock pin hangs from, through buffers and inverters: the clock port, the clock gate, or "" for other logic
proc clock_source {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    set name [get_full_name $net]
    return [expr {$name in $::clock_ports ? "port $name" : ""}]
  }
  set inst [$driver instance]
  if {[get_property $inst is_clock_gate]} {
    return "gate [get_full_name $inst]"
  }
  if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
    return [clock_source [input_of $inst]]
  }
  return ""
}

# buffers and inverters between a pin and its clock port or gate
proc stages {pin} {
  set driver [driver_of [$pin net]]
  if {$driver eq ""} {
    return 0
  }
  set inst [$driver instance]
  if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
    return [expr {1 + [stages [input_of $inst]]}]
  }
  return 0
}

# loads behind a net, through buffers and inverters, counted as gates, registers, macros, dummies and others
proc loads_behind {net} {
  set key [get_full_name $net]
  if {[dict exists $::loads_of $key]} {
    return [dict get $::loads_of $key]
  }
  set loads {gates 0 registers 0 macros 0 dummies 0 others 0}
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_load]} continue
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {[string match clkload* $name]} {
      dict incr loads dummies
    } elseif {[get_property $inst is_clock_gate]} {
      dict incr loads gates
    } elseif {[dict exists $::registers $name]} {
      dict incr loads registers
    } elseif {[string match fakeram* [get_name [$inst liberty_cell]]]} {
      dict incr loads macros
    } elseif {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
      dict for {kind count} [loads_behind [output_net $inst]] {
        dict incr loads $kind $count
      }
    } else {
      dict incr loads others
    }
  }
  $pins finish
  dict set ::loads_of $key $loads
  return $loads
}
set loads_of [dict create]

# the units' clock tree: cells that drive a clock, and the dummy loads
set tree {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {[string match clkload* $name]} {
    lappend tree $inst
    continue
  }
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver] && [sta::is_clock $pin]} {
      lappend tree $inst
      break
    }
  }
  $pins finish
}

# names that the tree steps give: tree builder, leaf clones, SRAM branches, port delays and the gate wrappers
set steps {
  {^clkbuf_} "tree buffers"
  {(^|/)delaybuf_\d+_} "tree delay buffers"
  {^clkload\d+$} "dummy loads"
  {^clock_split_\d+$} "leaf clones"
  {^gated_delaybuf_\d+$} "delay buffers behind gates"
  {(^|/)clock_delay\d+$} "SRAM delay buffers"
  {(^|/)sram_clock_buffer_\d+$} "SRAM buffers"
  {(^|/)sram_pin_buffer\d+$} "SRAM pin buffers"
  {^port_clock_delay_\d+$} "port delay buffers"
  {/u_icg$} "clock gates"
}

set parts {trunk gates gated ungated sram ring dummies other}
set figures [dict create]
foreach part $parts {
  dict set figures $part {0 0 0 0 0 0 0 0}
}
proc tally {table key values} {
  upvar #0 $table sums
  if {![dict exists $sums {*}$key]} {
    dict set sums {*}$key [lmap value $values {expr 0}]
  }
  dict set sums {*}$key [lmap sum [dict get $sums {*}$key] value $values {expr {$sum + $value}}]
}
proc add {part count registers internal switching leakage {net NULL}} {
  set wire 0
  set pins 0
  if {$net ne "NULL"} {
    set wire [$net wire_capacitance $::scene max]
    set pins [$net pin_capacitance $::scene max]
  }
  tally ::figures $part [list $count $registers $internal $switching $leakage \
    [expr {$internal + $switching + $leakage}] $wire $pins]
}

set gate_loads [dict create]
set sram_gates 0
set dummies {}
set part_of [dict create]
set steps_of [dict create]
set gate_stages {}
foreach inst $tree {
  set name [get_full_name $inst]
  set cell [get_name [$inst liberty_cell]]
  set step ""
  dict for {pattern label} $steps {
    if {[regexp $pattern $name]} {
      set step $label
    }
  }
  if {$step eq ""} {
    fail "$name ($cell) drives a clock under a name that no tree step gives"
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage
  set total [expr {$internal + $switching + $leakage}]

  if {[string match clkload* $name]} {
    add dummies 1 0 $internal $switching $leakage
    lappend dummies [list [$inst find_pin A] $total]
    continue
  }
  set net [output_net $inst]
  if {$net eq "NULL"} {
    fail "$name ($cell) drives no net"
  }
  set loads [loads_behind $net]
  set direct 0
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load] && [dict exists $registers [get_full_name [$pin instance]]]} {
      incr direct
    }
  }
  $pins finish

  if {[get_property $inst is_clock_gate]} {
    if {![regexp {/u_icg$} $name]} {
      fail "$name ($cell) is a clock gate outside the gate wrapper"
    }
    set source [clock_source [$inst find_pin CLK]]
    if {$source eq "port clk_ring"} {
      add ring 1 $direct $internal $switching $leakage $net
    } elseif {$source eq "port clk"} {
      # the gated net's wire and loads are paid by the gate's output, so they go with the leaves
      add gates 1 0 $internal 0 $leakage
      add gated 0 $direct 0 $switching 0 $net
      dict set part_of $name gated
      tally steps_of [list gates $step] [list 1 [expr {$internal + $leakage}]]
      lappend gate_stages [stages [$inst find_pin CLK]]
      # an SRAM gate has the macro behind it and no register, and is left out of the gates by registers
      if {[dict get $loads registers] == 0 && [dict get $loads macros] == 1 && [dict get $loads others] == 0} {
        incr ::sram_gates
      } else {
        dict set gate_loads $name [list [dict get $loads registers] $internal $leakage]
      }
    } else {
      fail "$name ($cell) is a clock gate behind '$source'"
    }
    continue
  }
  if {![get_property $inst is_buffer] && ![get_property $inst is_inverter]} {
    fail "$name ($cell) in the clock tree is neither a buffer, an inverter nor a clock gate"
  }

  set source [clock_source [input_of $inst]]
  if {[string match "gate *" $source]} {
    set part gated
  } elseif {$source eq "port clk_ring"} {
    set part ring
  } elseif {$source ne "port clk"} {
    fail "$name ($cell) hangs from '$source', not from a clock port or gate"
  } elseif {[dict get $loads gates] > 0} {
    set part trunk
  } elseif {[dict get $loads macros] > 0 && [dict get $loads registers] == 0 && [dict get $loads others] == 0} {
    set part sram
  } elseif {[dict get $loads registers] > 0 && [dict get $loads macros] == 0 && [dict get $loads others] == 0} {
    set part ungated
  } else {
    set part other
  }
  # the buffer ahead of each SRAM gate is the free-running part of an SRAM branch, and the buffers behind the
  # gate are gated
  if {[regexp {(^|/)sram_clock_buffer_\d+$} $name]} {
    if {$part ne "trunk" || [dict get $loads gates] != 1 || [dict get $loads registers] || [dict get $loads others]} {
      fail "$name ($cell) is an SRAM branch buffer that drives more than one SRAM gate ($loads)"
    }
    set part sram
  } elseif {[regexp {(^|/)(clock_delay|sram_pin_buffer)\d+$} $name] && $part ni {sram gated}} {
    fail "$name ($cell) is an SRAM branch buffer outside an SRAM branch ($loads)"
  }
  add $part 1 $direct $internal $switching $leakage $net
  dict set part_of $name $part
  tally steps_of [list $part $step] [list 1 $total]
}

# clock tree against the units' report
set tree_total 0
foreach part $parts {
  set tree_total [expr {$tree_total + [lindex [dict get $figures $part] 5]}]
}
set units_tree [lindex [dict get $units "clock tree"] 4]
if {abs($tree_total * 1e3 - $units_tree) > 0.01} {
  fail [format "the parts add up to %.4f mW, the units' clock tree is %.4f mW" [expr {$tree_total * 1e3}] $units_tree]
}
if {[llength $tree] != [lindex [dict get $units "clock tree"] 0]} {
  fail "the tree holds [llength $tree] cells, the units' clock tree [lindex [dict get $units "clock tree"] 0]"
}

# registers and SRAMs, first with the trace as it is, as the units count them
set register_kinds [dict create]
set ring_registers 0
set moving {}
set register_units 0
set spare_flops 0
dict for {name clock_pin} $registers {
  set source [clock_source $clock_pin]
  # the spare flops' clock pins are tied low
  if {$source eq "" && [regexp {^spare_[a-z0-9]+_[0-9]+_flop$} $name]} {
    incr spare_flops
    set registers [dict remove $registers $name]
    continue
  }
  if {[string match "gate *" $source]} {
    dict set register_kinds $name gated
  } elseif {[string match "port *" $source]} {
    dict set register_kinds $name ungated
    if {$source eq "port clk_ring"} {
      incr ring_registers
    }
  } else {
    fail "register $name is clocked from '$source'"
  }
  set inst [$clock_pin instance]
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {$pin eq $clock_pin || [get_property $pin direction] eq "internal"} continue
    if {[lindex [get_property $pin activity] 0] > 0} {
      lappend moving $pin
    }
  }
  $pins finish
  set register_units [expr {$register_units + [lindex [sta::instance_power $inst $scene] 0]}]
}
set unit_internal 0
dict for {unit row} $units {
  if {$unit ni {"clock tree" SRAMs}} {
    set unit_internal [expr {$unit_internal + [lindex $row 1]}]
  }
}
if {abs($register_units * 1e3 - $unit_internal) > 0.01} {
  fail [format "the registers' internal power is %.4f mW, the units' internal power outside the tree %.4f mW" \
    [expr {$register_units * 1e3}] $unit_internal]
}

set srams {}
set sram_units 0
foreach inst [get_cells *] {
  if {![string match fakeram* [get_name [$inst liberty_cell]]]} continue
  lappend srams $inst
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![sta::is_clock $pin] && [lindex [get_property $pin activity] 0] > 0} {
      lappend moving $pin
    }
  }
  $pins finish
  set sram_units [expr {$sram_units + [lindex [sta::instance_power $inst $scene] 0]}]
}
if {![llength $srams]} {
  fail "no SRAM macro in the netlist"
}
if {abs($sram_units * 1e3 - [lindex [dict get $units SRAMs] 1]) > 0.01} {
  fail [format "the SRAMs' internal power is %.4f mW, the units' %.4f mW" [expr {$sram_units * 1e3}] \
    [lindex [dict get $units SRAMs] 1]]
}

# then the clock pins alone: every other pin of the registers and SRAMs that moves is held at its duty. the tree's
# figures are taken above, so this changes none of them.
foreach pin $moving {
  set_power_activity -pins $pin -density 0 -duty [lindex [get_property $pin activity] 1]
}
set register_figures {gated {0 0} ungated {0 0}}
dict for {name clock_pin} $registers {
  tally register_figures [dict get $register_kinds $name] \
    [list 1 [lindex [sta::instance_power [$clock_pin instance] $scene] 0]]
}
set sram_clock 0
foreach inst $srams {
  set sram_clock [expr {$sram_clock + [lindex [sta::instance_power $inst $scene] 0]}]
}

# clock gates by the registers behind them
set bins {1 8 9 16 17 32 33 64 65 128 129 1000000}
set gate_bins [dict create]
foreach {low high} $bins {
  dict set gate_bins $low {0 0 0 0}
}
dict for {name entry} $gate_loads {
  lassign $entry count internal leakage
  if {$count < 1} {
    fail "clock gate $name has no register behind it"
  }
  foreach {low high} $bins {
    if {$count <= $high} break
  }
  tally gate_bins $low [list 1 $count $internal $leakage]
}
if {![dict size $gate_loads]} {
  fail "no clock gate hangs from clk"
}
set gated_behind [tcl::mathop::+ {*}[lmap entry [dict values $gate_loads] {lindex $entry 0}]]
if {$gated_behind != [lindex [dict get $register_figures gated] 0]} {
  fail "the gates hold $gated_behind registers, the gated registers number [lindex [dict get $register_figures gated] 0]"
}

# report
set labels {
  trunk "trunk, clk to the gates"
  gates "clock gates (ICG)"
  gated "gated leaves and nets"
  ungated "ungated leaves and nets"
  sram "SRAM branches"
  ring "ring clock (clk_ring)"
  dummies "dummy loads (clkload)"
  other "other"
}
proc row {args} {
  puts $::handle [string trimright [format "%-44s %6s %9s %9s %9s %9s %9s %7s %8s %8s" {*}$args]]
}
proc mw {value} {
  return [format %.4f [expr {$value * 1e3}]]
}
proc share {value} {
  return [format %.1f [expr {100.0 * $value / $::tree_total}]]
}
set spef_name [expr {$::env(SPEF) eq "none" ? "no parasitics" : "parasitics [file tail $::env(SPEF)]"}]
set handle [open $::env(RESULT) w]
puts $handle "# generated by scripts/clock_power.tcl (make clock-power) on $::env(SOURCE): netlist\
[file tail $::env(NETLIST)], $spef_name, trace [file tail $::env(VCD)] of bench run $::env(RUN), typical corner"
puts $handle [format "# the parts add up to the clock tree of %s (%.4f mW). Gate output nets count with the gated\
leaves, and SRAM figures are estimates (typical-only models)." [file tail $::env(UNITS)] $units_tree]
row part cells registers internal switching leakage total "of tree" wire pins
row "" "" "" mW mW mW mW % pF pF
dict for {part label} $labels {
  lassign [dict get $figures $part] count behind internal switching leakage total wire pins
  row $label $count $behind [mw $internal] [mw $switching] [mw $leakage] [mw $total] \
    [share $total] [format %.3f [expr {$wire * 1e12}]] [format %.3f [expr {$pins * 1e12}]]
  if {$part eq "trunk" && [dict exists $steps_of trunk "tree delay buffers"]} {
    lassign [dict get $steps_of trunk "tree delay buffers"] count total
    row "  of these, tree delay buffers" $count "" "" "" "" [mw $total] [share $total] "" ""
  }
}
row "clock tree" [llength $tree] "" "" "" "" [mw $tree_total] 100.0 "" ""
row "SRAM clock gates, among the clock gates" $sram_gates "" "" "" "" "" "" "" ""
row "SRAM clock pins, not in the tree" [llength $srams] "" [mw $sram_clock] "" "" "" "" "" ""
foreach {kind label} {gated "gated registers' clock pins" ungated "ungated registers' clock pins"} {
  lassign [dict get $register_figures $kind] count internal
  if {$kind eq "ungated"} {
    append label " ($ring_registers clk_ring)"
  }
  row $label "" $count [mw $internal] "" "" "" "" "" ""
}
foreach {low high} $bins {
  lassign [dict get $gate_bins $low] gates behind internal leakage
  set range [expr {$high > 1000 ? "$low or more" : "$low to $high"}]
  row "gates with $range registers" $gates $behind [mw $internal] "" [mw $leakage] \
    [mw [expr {$internal + $leakage}]] [share [expr {$internal + $leakage}]] "" ""
}
close $handle

dict for {part counts} $steps_of {
  set words {}
  dict for {step entry} $counts {
    lappend words [format "%s %d (%.4f mW)" $step [lindex $entry 0] [expr {[lindex $entry 1] * 1e3}]]
  }
  puts "clock power ($::env(RUN)): $part by step: [join $words {, }]"
}
set dummy_parts [dict create]
foreach entry $dummies {
  lassign $entry pin total
  set driver [driver_of [$pin net]]
  set part root
  if {$driver ne ""} {
    set driver_name [get_full_name [$driver instance]]
    set part [expr {[dict exists $part_of $driver_name] ? [dict get $part_of $driver_name] : "other"}]
  }
  tally dummy_parts $part [list 1 $total]
}
set words {}
dict for {part entry} $dummy_parts {
  lappend words [format "on %s nets %d (%.4f mW)" $part [lindex $entry 0] [expr {[lindex $entry 1] * 1e3}]]
}
puts "clock power ($::env(RUN)): dummy loads [join $words {, }]"
puts [format "clock power (%s): %d to %d buffers from clk to a gate, %.1f on average" $::env(RUN) \
  [tcl::mathfunc::min {*}$gate_stages] [tcl::mathfunc::max {*}$gate_stages] \
  [expr {double([tcl::mathop::+ {*}$gate_stages]) / [llength $gate_stages]}]]
puts "clock power ($::env(RUN)): data pins of registers and SRAMs held for the clock-pin figures: [llength $moving]"
puts [format "clock power (%s): %d tree cells, %.4f mW against the units' %.4f mW, %d ungated registers (%d on clk_ring)" \
  $::env(RUN) [llength $tree] [expr {$tree_total * 1e3}] $units_tree [lindex [dict get $register_figures ungated] 0] \
  $ring_registers]
puts "clock power ($::env(RUN)): $spare_flops unclocked spare flops left out"
puts "PASS clock power: by part of the tree in $::env(RESULT)"
