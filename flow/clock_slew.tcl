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
