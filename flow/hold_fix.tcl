# hold checks that timing repair leaves (RSZ-0064), such as a synchronizer's first stage behind a port that also
# feeds the test bypass: a hold buffer goes straight ahead of the endpoint, so that no other path through the
# same net is slowed, as long as the endpoint keeps setup_keep of setup slack
proc fix_leftover_hold {margin passes setup_keep} {
  set cell HB2xp67_ASAP7_75t_L
  if {![llength [get_lib_cells */$cell]]} {
    utl::error FLW 960 "hold fix: no HB2xp67_ASAP7_75t_L in the libraries"
  }
  set inserted 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    # the paths of one search are gone once the next search runs, so the endpoints are named first
    set candidates {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max [expr {$margin - 0.5}]] {
      set pin [get_property $path endpoint]
      if {![get_property $pin is_port]} {
        lappend candidates [get_full_name $pin]
      }
    }
    set ends {}
    foreach name $candidates {
      set setup [find_timing_paths -path_delay max -to [get_pins $name] -group_path_count 1 -endpoint_path_count 1]
      if {[llength $setup] && [get_property [lindex $setup 0] slack] < $setup_keep} continue
      lappend ends $name
    }
    if {![llength $ends]} break
    foreach name $ends {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name hold_fix -net_name hold_fix_net
      incr inserted
    }
    puts "hold fix pass $pass: [llength $ends] endpoints, one hold buffer each"
  }
  puts "hold fix: $inserted hold buffers"
  return $inserted
}
