# late port registers, judged on global routes at the end of the clock tree stage.
#
# registers on port paths are held within 5% of the period of the mean clock arrival. the estimate after the tree
# reads long clock nets short: in run r11 the result unit's registers read 0 ps from the mean there, +39 to +73 ps
# on the global routes and +50 to +76 ps at sign-off. so the tree is routed globally here, and a group of port
# registers later than PORT_CLOCK_LATE at either corner loses the tree builder's delay buffer (delaybuf_*) nearest
# to it, where every port register behind that buffer stays within PORT_CLOCK_EARLY of the mean without it. the
# global route stage then routes and repairs the changed tree in a session of its own.
source flow/clock_report.tcl

# instance names as the timer prints them, without the database's escapes
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# registers behind a clock net, through tree buffers and clock gates
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match clkload* [$inst getName]] || [[$inst getMaster] isBlock]} continue
    if {[string match BUF* $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks [plain_name [$inst getName]]
    }
  }
  return $sinks
}

# the tree builder's delay buffers on the clock path of a register, nearest first
proc delay_buffers {inst} {
  set found {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[string match *delaybuf_* [$cell getName]]} {
      lappend found $cell
    }
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$cell findITerm $input]
    if {$iterm eq "NULL"} break
    set net [$iterm getNet]
  }
  return $found
}

proc port_offsets {} {
  set ports [port_registers]
  lassign [::clock_arrival::measure clk] name pins means
  set offsets [dict create]
  dict for {pin corners} $pins {
    set inst [sta::get_full_name [$pin instance]]
    if {![dict exists $ports $inst]} continue
    set ::register_insts([plain_name $inst]) [sta::sta_to_db_inst [$pin instance]]
    dict for {corner time} $corners {
      dict set offsets [plain_name $inst] $corner [expr {($time - [dict get $means $corner]) * 1e12}]
    }
  }
  return $offsets
}

proc offset_range {offsets} {
  set all {}
  dict for {inst corners} $offsets { lappend all {*}[dict values $corners] }
  return [format "%+.1f to %+.1f ps" [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
}

proc advance_port_registers {late early} {
  set offsets [port_offsets]
  puts "cts: port registers from [offset_range $offsets] of the mean on the first global route"
  set removed {}
  set done [dict create]
  dict for {inst corners} $offsets {
    if {[tcl::mathfunc::max {*}[dict values $corners]] <= $late || [dict exists $done $inst]} continue
    set chosen ""
    foreach buffer [delay_buffers $::register_insts($inst)] {
      # the buffer's delay with its output wire, at each corner
      set out [[$buffer findITerm Y] getNet]
      set load [lindex [lmap iterm [$out getITerms] {if {[$iterm isOutputSignal]} continue; set iterm}] 0]
      set in_pin [get_pins [$buffer getName]/A]
      set load_pin [sta::get_port_pin_error pin [[$load getInst] getName]/[[$load getMTerm] getName]]
      set behind [lsort -unique [clock_sinks $out]]
      set fits 1
      set step [expr {[get_property $load_pin arrival_max_rise] - [get_property $in_pin arrival_max_rise]}]
      foreach sink $behind {
        if {![dict exists $offsets $sink]} continue
        dict for {corner off} [dict get $offsets $sink] {
          if {$off - $step < -$early} { set fits 0 }
        }
      }
      if {$fits} {
        set chosen [list $buffer $step $behind]
        break
      }
    }
    if {$chosen eq ""} {
      puts [format "cts: port register %s at %+.1f ps has no delay buffer to remove" $inst \
        [tcl::mathfunc::max {*}[dict values $corners]]]
      dict set done $inst 1
      continue
    }
    lassign $chosen buffer step behind
    foreach sink $behind { dict set done $sink 1 }
    set name [$buffer getName]
    set in_net [[$buffer findITerm A] getNet]
    set out_net [[$buffer findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      $iterm disconnect
      $iterm connect $in_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
    lappend removed $name
    puts [format "cts: %s removed, %.1f ps earlier for %d registers, from %s at %+.1f ps" $name $step \
      [llength $behind] $inst [tcl::mathfunc::max {*}[dict values $corners]]]
  }
  return $removed
}

# clock nets route on M4 to M7 as in the global route stage
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_port_clock.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
set removed [advance_port_registers $::env(PORT_CLOCK_LATE) $::env(PORT_CLOCK_EARLY)]
if {[llength $removed]} {
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_port_clock_2.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
}
puts "cts: [llength $removed] delay buffers removed; port registers from [offset_range [port_offsets]] of the mean"
clock_report

