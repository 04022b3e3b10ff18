# register clock pins whose slew is over the limit sit at the far end of long leaf wires. each such group gets
# a tree buffer of its own at its centre, so that the leaf wire ahead of it loads one buffer pin instead.
proc slow_clock_pins {limit} {
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
    if {$slew <= $limit} continue
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
  return $groups
}

proc fix_clock_slew {limit tree_buffer} {
  set groups [slow_clock_pins $limit]
  dict for {net pins} $groups {
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    insert_buffer -buffer_cell $tree_buffer -load_pins [get_pins $pins] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_slew -net_name clock_slew_net
    puts "clock slew: [llength $pins] registers on $net behind a buffer of their own"
  }
  return [dict size $groups]
}

# signal pins over the slew limit, as the timer reports them from the extracted wires
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# a driver over the limit is sized up within its flavour, and the loads over it get a buffer at their centre.
# repair_design can't do this here, since it sees no extracted wires and finds a fraction of these pins.
proc fix_signal_slew {buffer} {
  set drivers [dict create]
  set groups [dict create]
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [sta::is_clock $pin]} continue
    set net [get_nets -of_objects $pin]
    if {[llength [[sta::sta_to_db_net $net] getBTerms]]} continue
    if {[get_property $pin direction] eq "output"} {
      dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
    } else {
      dict lappend groups [get_full_name $net] $name
    }
  }
  set resized 0
  foreach inst_name [dict keys $drivers] {
    set inst [get_cells $inst_name]
    set cell [get_lib_cells -of_objects $inst]
    set name [get_name [lindex $cell 0]]
    if {![regexp {^([A-Z0-9]+?)x[0-9p]+[a-zA-Z]*_ASAP7_75t_(L|R|SL)$} $name -> family flavour]} continue
    set area [get_property [lindex $cell 0] area]
    set best ""
    foreach other [get_lib_cells -quiet */${family}x*_ASAP7_75t_$flavour] {
      set other_name [get_name $other]
      if {[string match *xp* $other_name] || ![sta::equiv_cells [lindex $cell 0] $other]} continue
      set other_area [get_property $other area]
      if {$other_area <= $area} continue
      if {$best eq "" || $other_area < [lindex $best 1]} {
        set best [list $other_name $other_area]
      }
    }
    if {$best ne ""} {
      replace_cell $inst [lindex $best 0]
      incr resized
    }
  }
  dict for {net pins} $groups {
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    insert_buffer -buffer_cell $buffer -load_pins [get_pins $pins] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name slew_fix -net_name slew_fix_net
  }
  puts "signal slew: $resized drivers sized up, [dict size $groups] load groups behind a buffer of their own"
}
