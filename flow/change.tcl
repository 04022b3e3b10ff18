# the patch that flow/change_patch.py proved, built from free spares of the start layout and joined by new
# nets. no instance is added, removed, moved or resized.
foreach name {CHANGE_START CHANGE_PATCH CHANGE_RESULTS} {
  if {![info exists ::env($name)]} {
    utl::error FLW 940 "change: $name is not set"
  }
}
read_db $::env(CHANGE_START)
source flow/design_queries.tcl
source flow/spare_queries.tcl
source $::env(CHANGE_PATCH)
set block [ord::get_db_block]

# names of the patch in the netlist's spelling, which the database may hold with its brackets escaped
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach spelling [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $spelling]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return "NULL"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc microns {point} {
  return [format "(%.2f, %.2f)" [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]]
}

# pin of a net nearest a point, as its location
proc nearest_pin {net point} {
  set best ""
  foreach iterm [$net getITerms] {
    set location [centre [$iterm getInst]]
    if {$best eq "" || [distance $location $point] < [distance $best $point]} {
      set best $location
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$best eq "" || [distance $location $point] < [distance $best $point]} {
        set best $location
      }
    }
  }
  return $best
}

set before [lsort [lmap inst [$block getInsts] {
  list [$inst getName] [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus]
}]]

# registers of the patch, and where each one's data is wanted
set data_points [dict create]
set changed_registers [dict create]
set new_registers {}
foreach entry $change_registers {
  lassign $entry port kind name siblings
  if {$kind eq "changed"} {
    set inst [find_object Inst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 941 "change: register $name of the patch is missing from the start layout"
    }
    set data_pin [$inst findITerm D]
    if {$data_pin eq "NULL" || [$data_pin getNet] eq "NULL"} {
      utl::error FLW 941 "change: register $name has no connected data pin"
    }
    dict set data_points $port [centre $inst]
    dict set changed_registers $port [list $name $inst]
  } else {
    set points {}
    set sibling_insts {}
    foreach sibling $siblings {
      set inst [find_object Inst $sibling]
      if {$inst eq "NULL"} {
        utl::error FLW 941 "change: register $sibling, beside the new register $name, is missing from the start layout"
      }
      lappend sibling_insts $inst
      lappend points [centre $inst]
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    dict set data_points $port [list $x $y]
    lappend new_registers [list $port $name $sibling_insts]
  }
}

# free spares: every input on the group's tie net and every output open
set free [dict create]
set tie_of [dict create]
dict for {group cells} [spare_groups $block] {
  if {![dict exists $cells tielo]} continue
  set tie_net [[[dict get $cells tielo] findITerm L] getNet]
  if {$tie_net eq "NULL"} continue
  dict for {function inst} $cells {
    if {$function eq "tielo"} continue
    set open 1
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getId] != [$tie_net getId])} {
        set open 0
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        set open 0
      }
    }
    if {$open} {
      dict lappend free [[$inst getMaster] getName] $inst
      dict set tie_of [$inst getName] $tie_net
    }
  }
}
puts "change: [llength [concat {*}[dict values $free]]] free spares in [dict size [spare_groups $block]] groups"

proc take_spare {master_prefix points} {
  global free
  set best ""
  set best_cost 0
  set best_master ""
  foreach master [lsort [dict keys $free]] {
    if {![string match ${master_prefix}_* $master]} continue
    foreach inst [dict get $free $master] {
      set cost 0
      foreach point $points {
        incr cost [distance [centre $inst] $point]
      }
      if {$best eq "" || $cost < $best_cost} {
        set best $inst
        set best_cost $cost
        set best_master $master
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 942 "change: no free spare $master_prefix is left in the start layout"
  }
  dict set free $best_master [lsearch -all -inline -not -exact [dict get $free $best_master] $best]
  return $best
}

# the new flops first, each on the spare nearest its bus
set anchors [dict create]
set spare_of_gate [dict create]
set flops [dict create]
foreach entry $new_registers {
  lassign $entry port name sibling_insts
  set bus [dict get $data_points $port]
  set flop [take_spare DFFHQNx1 [list $bus]]
  dict set flops $port [list $name $flop $sibling_insts]
  dict set data_points $port [centre $flop]
  dict set anchors $port [centre $flop]
  puts [format "change: %s on %s, %.2f um from its bus of %d registers at %s" $name [$flop getName] \
    [ord::dbu_to_microns [distance [centre $flop] $bus]] [llength $sibling_insts] [microns $bus]]
}

# cut nets: of the candidates that the proof found equal, the one with a pin nearest the registers it feeds
set cut_nets [dict create]
foreach {port entry} $change_cut {
  lassign $entry kind names feeds
  set points [lmap feed $feeds {dict get $data_points $feed}]
  if {$kind eq "register"} {
    dict for {flop_port entry} $flops {
      if {[lindex $entry 0] eq [lindex $names 0]} {
        dict set anchors $port [centre [lindex $entry 1]]
      }
    }
    continue
  }
  set best ""
  foreach name $names {
    set net [find_object Net $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
    set cost 0
    foreach point $points {
      incr cost [distance [nearest_pin $net $point] $point]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    utl::error FLW 943 "change: no net of the start layout for $port, which must be one of [join $names {, }]"
  }
  dict set cut_nets $port $best
  dict set anchors $port [nearest_pin $best [lindex $points 0]]
}
foreach {port endpoint} $change_outputs {
  dict set anchors $endpoint [dict get $data_points $port]
}

# gates in order of how many of their nets are placed already, each on the nearest free spare of its function
set placed {}
while {[llength $placed] < [llength $change_gates]} {
  set next -1
  set next_known -1
  set index 0
  foreach gate $change_gates {
    if {$index ni $placed} {
      set known [llength [lmap endpoint [dict values [lindex $gate 1]] {
        if {![dict exists $anchors $endpoint]} continue
        set endpoint
      }]]
      if {$known > $next_known} {
        set next $index
        set next_known $known
      }
    }
    incr index
  }
  lassign [lindex $change_gates $next] master pins
  set points {}
  dict for {pin endpoint} $pins {
    if {[dict exists $anchors $endpoint]} {
      lappend points [dict get $anchors $endpoint]
    }
  }
  set spare [take_spare $master $points]
  dict set spare_of_gate $next $spare
  set reach [expr {[llength $points] ? [tcl::mathfunc::max {*}[lmap point $points {distance [centre $spare] $point}]] : 0}]
  puts [format "change: gate %d (%s) on %s, its farthest placed net %.2f um away" $next $master [$spare getName] \
    [ord::dbu_to_microns $reach]]
  dict for {pin endpoint} $pins {
    if {![dict exists $anchors $endpoint]} {
      dict set anchors $endpoint [centre $spare]
    }
  }
  lappend placed $next
}

# the clock of each new flop: trace its bus's clock pins back through buffers and inverters to a port or a
# clock gate, then take the leaf of that root, in phase, with a pin nearest the flop. a leaf drives register
# clock pins and no tree buffer or macro. leaves of port registers are passed over, since the tree stage tuned
# their arrival and one more load would move it.
proc port_register {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK SE SI} || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach other [$net getITerms] {
      set buffer [$other getInst]
      if {$buffer eq $inst || ![regexp {^(BUF|INV)} [[$buffer getMaster] getName]]} continue
      foreach pin [$buffer getITerms] {
        if {[[$pin getMTerm] getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getBTerms]]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc clock_source {net} {
  set inverted 0
  while 1 {
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          lappend inputs $pin
        }
      }
      if {[llength $inputs] == 1 && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        set next [[lindex $inputs 0] getNet]
        if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
          set inverted [expr {!$inverted}]
        }
      }
    }
    if {$next eq "NULL"} {
      return [list $net $inverted]
    }
    set net $next
  }
}

proc clock_leaves {root} {
  set leaves {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    set sinks 0
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        incr others
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr sinks
        if {[port_register $inst]} {
          incr others
        }
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        incr others
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inverted ^ [regexp {^(INV|CKINV)} [$master getName]]}]]
          }
        }
      }
    }
    if {$sinks && !$others} {
      lappend leaves [list $net $inverted $sinks]
    }
  }
  return $leaves
}

set clock_nets [dict create]
dict for {port entry} $flops {
  lassign $entry name flop sibling_insts
  set roots {}
  foreach inst $sibling_insts {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 944 "change: [$inst getName] has no clock"
    }
    lassign [clock_source $net] root inverted
    lappend roots [list [$root getName] $inverted]
  }
  if {[llength [lsort -unique $roots]] != 1} {
    utl::error FLW 944 "change: the registers beside $name run on different clocks ([join [lsort -unique $roots] {, }])"
  }
  lassign [lindex $roots 0] root_name phase
  set best ""
  foreach leaf [clock_leaves [$block findNet $root_name]] {
    lassign $leaf net inverted sinks
    if {$inverted != $phase} continue
    set cost [distance [nearest_pin $net [centre $flop]] [centre $flop]]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_sinks $sinks
    }
  }
  if {$best eq ""} {
    utl::error FLW 944 "change: no leaf net of clock net $root_name for $name"
  }
  dict set clock_nets $port $best
  puts [format "change: clock of %s from leaf net %s of %s with %d register clock pins, the nearest pin %.2f um away" \
    $name [$best getName] $root_name $best_sinks [ord::dbu_to_microns $best_cost]]
}

# connections. the spares' tie nets and gates are dont_touch, which is lifted for the edit and set again after.
set changes [dict create]
proc note {net change} {
  global changes
  dict set changes [$net getName] $change 1
}

set nets [dict create]
set created [dict create]
set count 0
proc net_for {endpoint} {
  global nets cut_nets block count
  if {[dict exists $cut_nets $endpoint]} {
    return [dict get $cut_nets $endpoint]
  }
  if {![dict exists $nets $endpoint]} {
    set name "change_net_[incr count]"
    if {[$block findNet $name] ne "NULL"} {
      utl::error FLW 945 "change: the start layout has a net $name already"
    }
    dict set nets $endpoint [odb::dbNet_create $block $name]
    dict set ::created $name 1
    note [dict get $nets $endpoint] new
  }
  return [dict get $nets $endpoint]
}

proc free_spare {inst} {
  global tie_of
  set tie_net [dict get $tie_of [$inst getName]]
  $inst setDoNotTouch 0
  $tie_net setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getId] == [$tie_net getId]} {
      $iterm disconnect
      note $tie_net lost
    }
  }
  $tie_net setDoNotTouch 1
}

proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    note $old lost
    $iterm disconnect
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  if {![dict exists $::created [$net getName]]} {
    note $net gained
  }
}

set used {}
dict for {index spare} $spare_of_gate {
  lassign [lindex $change_gates $index] master pins
  free_spare $spare
  dict for {pin endpoint} $pins {
    if {[string match const_* $endpoint]} {
      utl::error FLW 946 "change: gate $index of the patch has pin $pin on a constant"
    }
    connect [$spare findITerm $pin] [net_for $endpoint]
  }
  $spare setDoNotTouch 1
  set connections {}
  dict for {pin endpoint} $pins {
    lappend connections "$pin=[[net_for $endpoint] getName]"
  }
  lappend used [list $spare [join $connections]]
}
foreach {port endpoint} $change_outputs {
  set data_net [net_for $endpoint]
  if {[dict exists $changed_registers $port]} {
    lassign [dict get $changed_registers $port] name inst
    connect [$inst findITerm D] $data_net
  } else {
    lassign [dict get $flops $port] name flop
    free_spare $flop
    connect [$flop findITerm D] $data_net
    connect [$flop findITerm CLK] [dict get $clock_nets $port]
    foreach {cut entry} $change_cut {
      if {[lindex $entry 0] eq "register" && [lindex $entry 1 0] eq $name} {
        connect [$flop findITerm QN] [net_for $cut]
      }
    }
    if {[[$flop findITerm QN] getNet] eq "NULL"} {
      utl::error FLW 946 "change: the output of the new register $name feeds nothing"
    }
    lappend used [list $flop "D=[$data_net getName] CLK=[[dict get $clock_nets $port] getName]\
      QN=[[[$flop findITerm QN] getNet] getName]"]
  }
}

# the result: the same instances in the same places, every pin of a used spare connected, the other spares tied
set after [lsort [lmap inst [$block getInsts] {
  list [$inst getName] [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus]
}]]
if {$after ne $before} {
  utl::error FLW 947 "change: the instances differ from the start layout's"
}
set used_names [lmap entry $used {[lindex $entry 0] getName}]
foreach entry $used {
  foreach iterm [[lindex $entry 0] getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 947 "change: [pin_name $iterm] of a used spare is open"
    }
  }
}
foreach problem [spare_problems $block] {
  if {[regexp {^(\S+?)/\S+ (is not tied|drives net|is on a clock net)} $problem -> name] && $name in $used_names} continue
  if {[regexp {^tie net \S+ of group \S+ reaches (\S+?)/} $problem -> name] && $name in $used_names} continue
  utl::error FLW 947 "change: spare $problem"
}

# wires: a net that lost a pin has its wires removed, since they still reach that pin. a net that only gained
# pins keeps its wires, open at the new pins.
set handle [open $::env(CHANGE_RESULTS)/change_nets.txt w]
puts $handle "# net, change, wires as left by the change stage, pins"
foreach name [lsort [dict keys $changes]] {
  set net [$block findNet $name]
  set kinds [lsort [dict keys [dict get $changes $name]]]
  set wire [$net getWire]
  if {"lost" in $kinds && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    set state removed
  } elseif {$wire ne "NULL"} {
    set state kept
  } else {
    set state none
  }
  puts $handle "$name [join $kinds +] $state [llength [$net getITerms]]"
}
close $handle

set handle [open $::env(CHANGE_RESULTS)/change_spares.txt w]
puts $handle "# spare, master, origin in um, connections"
foreach entry $used {
  lassign $entry inst connections
  lassign [$inst getOrigin] x y
  puts $handle [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] $connections]
}
close $handle

write_db $::env(CHANGE_RESULTS)/change.odb
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(CHANGE_RESULTS)/change.v
puts "change: [llength $used] spares used, [dict size $changes] nets changed, written to $::env(CHANGE_RESULTS)"
