# hold buffers on the routed database, for the endpoints that the swaps of flow/eco.tcl leave under the margin,
# and port clock delays removed. only the nets of the new buffers and of the bypassed delays are routed again: their wires are destroyed and routed incrementally, and
# every other cell stays where it is. port nets are never cut, since the router's connectivity check failed on
# one (run r08).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
source flow/vt_swap.tcl
set block [ord::get_db_block]
set margin $::env(ECO_HOLD_MARGIN)
set room $::env(ECO_HOLD_ROOM)

# endpoints under the margin, read out before any other query drops the paths
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
  lappend endpoints [get_property $path endpoint]
}
set loads {}
foreach pin $endpoints {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} continue
  if {[get_property $pin slack_max] < $room} continue
  set net [get_nets -of_objects $pin]
  if {[llength [get_ports -quiet -of_objects $net]]} continue
  lappend loads $pin
}
puts "eco buffers: [llength $endpoints] hold endpoints under $margin ps, [llength $loads] with $room ps of setup room"

# port clock delays ahead of port registers that the swaps of flow/eco.tcl left late. the tree stage adds these
# buffers where the global routes read a group early, and the routed wires can read the same group late (run
# r13: bank 1's control registers 39 ps early on the global routes, 52 ps late at SS after routing). a buffer
# goes when the registers behind it stay inside the bound without it, judged by its own delay at each corner.
proc clock_times {pin} {
  set found [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  if {![dict exists $found clk]} {
    return {}
  }
  return [dict get $found clk]
}

proc late_clock_delays {limit} {
  set ports [port_clock_registers]
  lassign [::clock_arrival::measure clk] name pins means
  set groups [dict create]
  dict for {pin corners} $pins {
    set inst [sta::get_full_name [$pin instance]]
    if {![dict exists $ports $inst]} continue
    set offsets [dict map {corner time} $corners {expr {($time - [dict get $means $corner]) * 1e12}}]
    set driver [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] \
      -filter "direction == output"]]]
    dict lappend groups $driver $offsets
  }

  set removed {}
  dict for {driver offsets} $groups {
    set late [tcl::mathfunc::max {*}[lmap item $offsets {tcl::mathfunc::max {*}[dict values $item]}]]
    if {$late <= $limit} continue
    set buffer $driver
    set saved [dict create]
    while {[string match port_clock_delay_* $buffer]} {
      set input [clock_times $buffer/A]
      set output [clock_times $buffer/Y]
      if {![dict size $input] || ![dict size $output]} break
      dict for {corner time} $output {
        set before [expr {[dict exists $saved $corner] ? [dict get $saved $corner] : 0.0}]
        dict set saved $corner [expr {$before + ($time - [dict get $input $corner]) * 1e12}]
      }
      set early [tcl::mathfunc::min {*}[lmap item $offsets {
        tcl::mathfunc::min {*}[dict values [dict map {corner offset} $item {expr {$offset - [dict get $saved $corner]}}]]
      }]]
      if {$early < -$limit} break
      lappend removed $buffer
      set late [tcl::mathfunc::max {*}[lmap item $offsets {
        tcl::mathfunc::max {*}[dict values [dict map {corner offset} $item {expr {$offset - [dict get $saved $corner]}}]]
      }]]
      puts [format "eco buffers: %s goes, registers behind %s then %.1f to %.1f ps of the mean" $buffer $driver \
        $early $late]
      if {$late <= $limit} break
      set buffer [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects \
        [get_pins $buffer/A]] -filter "direction == output"]]]
    }
  }
  return $removed
}

proc remove_clock_delay {block name} {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
}

set bypassed [late_clock_delays $::env(ECO_PORT_CLOCK_LIMIT)]
puts "eco buffers: [llength $bypassed] port clock delays to remove"

if {[llength $loads] || [llength $bypassed]} {
  remove_fillers
  global_route -start_incremental

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
  }
  set changed {}
  set index 0
  foreach pin $loads {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    lappend changed [get_full_name [get_nets -of_objects $pin]]
    insert_buffer -load_pins $pin -buffer_cell $::env(ECO_HOLD_CELL) -buffer_name eco_hold_$index \
      -net_name eco_hold_net_$index -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr index
  }

  # only the new buffers move
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      $inst setPlacementStatus [dict get $before [$inst getName]]
    }
  }
  check_placement
  foreach name $bypassed {
    remove_clock_delay $block $name
  }
  global_connect

  foreach inst [$block getInsts] {
    if {![string match eco_hold_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
}
write_db $::env(RESULTS_DIR)/5_5_eco.odb
