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

# the next faster flavour of a cell: RVT to LVT, LVT to SLVT
proc faster_cell {inst} {
  set name [get_name [lindex [get_lib_cells -of_objects $inst] 0]]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base flavour]} {
    return ""
  }
  set faster ${base}_ASAP7_75t_[dict get {R L L SL} $flavour]
  return [expr {[llength [get_lib_cells -quiet */$faster]] ? $faster : ""}]
}

set ::vt_swaps [dict create]
proc swap_faster {inst} {
  set faster [faster_cell $inst]
  if {$faster eq ""} {
    return 0
  }
  replace_cell $inst $faster
  dict set ::vt_swaps [[sta::sta_to_db_inst $inst] getName] $faster
  return 1
}

# one line for each swapped instance: its name in the database and its new cell
proc write_swaps {file} {
  set handle [open $file w]
  dict for {name cell} $::vt_swaps {
    puts $handle [list $name $cell]
  }
  close $handle
  puts "vt swap: [dict size $::vt_swaps] swaps written to $file"
}

# the driver of every net with a pin over the limit
proc swap_slew_drivers {} {
  set drivers [dict create]
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set swapped 0
  foreach name [dict keys $drivers] {
    incr swapped [swap_faster [get_cells $name]]
  }
  puts "vt swap: $swapped of [dict size $drivers] slew drivers made faster"
}

# every cell on the setup paths under the margin, worst path first, for up to the given number of passes
proc swap_setup_paths {margin passes} {
  set swapped 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set cells {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
    if {![llength $cells]} break
    set changed 0
    foreach name [lsort -unique $cells] {
      incr changed [swap_faster [get_cells $name]]
    }
    incr swapped $changed
    if {!$changed} break
  }
  puts "vt swap: $swapped cells on setup paths under $margin ps made faster"
}

# the next slower flavour of a cell: SLVT to LVT, LVT to RVT
proc slower_cell {inst} {
  set name [get_name [lindex [get_lib_cells -of_objects $inst] 0]]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base flavour]} {
    return ""
  }
  set slower ${base}_ASAP7_75t_[dict get {SL L L R} $flavour]
  return [expr {[llength [get_lib_cells -quiet */$slower]] ? $slower : ""}]
}

# cells on the hold paths under the margin move to a slower flavour, where their setup slack leaves room. clock
# pins are left alone, so a swap only delays data.
proc swap_hold_paths {margin room passes} {
  set swapped 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    # the paths are read out before any slack is asked for, because a new search drops them
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
      foreach point [get_property $path points] {
        lappend pins [get_property $point pin]
      }
    }
    set cells {}
    foreach pin $pins {
      if {[get_property $pin is_port] || [sta::is_clock $pin]} continue
      if {[get_property $pin direction] ne "output"} continue
      if {[get_property $pin slack_max] < $room} continue
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    set changed 0
    foreach name [lsort -unique $cells] {
      set inst [get_cells $name]
      set slower [slower_cell $inst]
      if {$slower eq ""} continue
      replace_cell $inst $slower
      dict set ::vt_swaps [[sta::sta_to_db_inst $inst] getName] $slower
      incr changed
    }
    incr swapped $changed
    if {!$changed} break
  }
  puts "vt swap: $swapped cells on hold paths under $margin ps made slower"
}

# registers on port paths in every mode: those that an input other than the test controls reaches, the resets
# among them, or that reach an output
proc port_clock_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode}} {
      lappend inputs $port
    }
  }
  set registers [dict create]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    dict set registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    dict set registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
  }
  return $registers
}

# port registers whose clock arrives more than the limit from the registers' mean at either corner: the buffer
# that clocks them moves to a slower flavour where they are early and to a faster one where they are late, and in
# the next pass the buffer ahead of it, for those still out of bounds. a buffer with early and late port registers
# behind it is left alone. sign-off allows 47.05 ps.
proc swap_port_clocks {limit passes} {
  set ports [port_clock_registers]
  set swapped 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    lassign [::clock_arrival::measure clk] name pins means
    set buffers [dict create]
    set out 0
    dict for {pin corners} $pins {
      set inst [sta::get_full_name [$pin instance]]
      if {![dict exists $ports $inst]} continue
      set offsets [lmap {corner time} $corners {expr {($time - [dict get $means $corner]) * 1e12}}]
      set side [expr {[tcl::mathfunc::max {*}$offsets] > $limit ? "late" :
        ([tcl::mathfunc::min {*}$offsets] < -$limit ? "early" : "")}]
      if {$side eq ""} continue
      incr out
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
      for {set level 1} {$level < $pass && $driver ne ""} {incr level} {
        set input [get_pins -quiet [get_full_name $driver]/A]
        if {![llength $input]} {
          set driver ""
          break
        }
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
      }
      if {$driver eq "" || ![string match BUF* [get_property $driver ref_name]]} continue
      dict lappend buffers [get_full_name $driver] $side
    }
    puts "vt swap: pass $pass, $out port register clock pins over $limit ps from the mean"
    set changed 0
    dict for {name sides} $buffers {
      set sides [lsort -unique $sides]
      if {[llength $sides] > 1} continue
      set inst [get_cells $name]
      set cell [expr {$sides eq "late" ? [faster_cell $inst] : [slower_cell $inst]}]
      if {$cell eq ""} continue
      replace_cell $inst $cell
      dict set ::vt_swaps [[sta::sta_to_db_inst $inst] getName] $cell
      puts "vt swap: clock buffer $name to $cell for $sides port registers"
      incr changed
    }
    incr swapped $changed
    if {!$out} break
  }
  puts "vt swap: $swapped clock buffers swapped for port registers"
}

# clock gates whose enable keeps less than the margin of setup are clocked later, where a slower flavour of
# the tree buffer that clocks them is allowed: that buffer must drive clock gates alone, and every buffer behind
# each of those gates gets a faster flavour, so that the registers behind the gates keep about their arrival
# while each gate's clock pin, and with it the end of its enable path, comes later
proc swap_gate_clocks {margin} {
  set drivers [dict create]
  foreach gate [get_cells -hierarchical *] {
    if {![string match ICG* [get_property $gate ref_name]]} continue
    set enable [get_pins -quiet [get_full_name $gate]/ENA]
    if {![llength $enable]} continue
    set slack [get_property $enable slack_max]
    if {$slack eq "" || $slack >= $margin} continue
    set clock_net [get_nets -of_objects [get_pins [get_full_name $gate]/CLK]]
    set driver [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction == output"]]
    puts [format "vt swap: gate %s keeps %.1f ps of enable setup, clocked by %s" [get_full_name $gate] $slack \
      [get_full_name $driver]]
    dict set drivers [get_full_name $driver] 1
  }
  set swapped 0
  foreach name [dict keys $drivers] {
    set driver [get_cells $name]
    set slower [slower_cell $driver]
    if {![string match BUF* [get_property $driver ref_name]] || $slower eq ""} {
      puts "vt swap: $name has no slower flavour"
      continue
    }
    set behind {}
    set usable 1
    foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] {
      set gate [get_cells -of_objects $load]
      if {![string match ICG* [get_property $gate ref_name]]} {
        puts "vt swap: $name also clocks [get_full_name $gate], left as it is"
        set usable 0
        break
      }
      foreach inner [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]] \
          -filter "direction == input"] {
        set buffer [get_cells -of_objects $inner]
        set faster [faster_cell $buffer]
        if {![string match BUF* [get_property $buffer ref_name]] || $faster eq ""} {
          puts "vt swap: [get_full_name $gate] drives [get_full_name $buffer], which has no faster flavour; $name left as it is"
          set usable 0
          break
        }
        lappend behind [list $buffer $faster]
      }
      if {!$usable} break
    }
    if {!$usable} continue
    replace_cell $driver $slower
    dict set ::vt_swaps [[sta::sta_to_db_inst $driver] getName] $slower
    foreach entry $behind {
      lassign $entry buffer faster
      replace_cell $buffer $faster
      dict set ::vt_swaps [[sta::sta_to_db_inst $buffer] getName] $faster
    }
    puts "vt swap: clock buffer $name to $slower, [llength $behind] buffers behind its gates made faster"
    incr swapped
  }
  puts "vt swap: $swapped clock buffers of gates under $margin ps of enable setup made slower"
}

# a hold endpoint that the swaps above leave under the margin, where no data cell can be slowed (a shared input
# buffer with setup paths behind it, or cells already RVT), gets its clock earlier: the tree buffers ahead of its
# register move to a faster flavour, one at a time from the register back, as long as every register behind the
# buffer keeps the setup margin at its data pins and its hold at the output, and no clock gate or more than the
# given number of registers sits behind it
proc registers_behind {buffer limit} {
  set registers {}
  set buffers [list $buffer]
  while {[llength $buffers]} {
    set buffers [lassign $buffers current]
    set net [get_nets -of_objects [get_pins [get_full_name $current]/Y]]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[string match BUF* [get_property $cell ref_name]]} {
        lappend buffers $cell
      } elseif {[get_property $load is_register_clock] && ![string match ICG* [get_property $cell ref_name]]} {
        lappend registers [get_full_name $cell]
      } else {
        return ""
      }
      if {[llength $registers] > $limit} {
        return ""
      }
    }
  }
  return $registers
}

# worst setup at the data pins and hold at the output of each register
proc register_slacks {registers} {
  set slacks {}
  foreach register $registers {
    set setup 1e9
    foreach pin [get_pins -quiet [list $register/D $register/SI]] {
      set slack [get_property $pin slack_max]
      if {$slack ne ""} {
        set setup [expr {min($setup, $slack)}]
      }
    }
    set hold 1e9
    set output [get_pins -quiet $register/QN]
    if {[llength $output] && [get_property $output slack_min] ne ""} {
      set hold [get_property $output slack_min]
    }
    lappend slacks $setup $hold
  }
  return $slacks
}

proc swap_hold_clocks {margin setup_margin} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
    lappend endpoints [get_property $path endpoint]
  }
  set swapped 0
  foreach endpoint $endpoints {
    set register [get_full_name [get_cells -of_objects $endpoint]]
    set load [get_pins -quiet $register/CLK]
    while {[llength $load] && [get_property $endpoint slack_min] < $margin} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"]
      if {![llength $driver]} break
      set buffer [get_cells -of_objects $driver]
      if {![string match BUF* [get_property $buffer ref_name]]} break
      set registers [registers_behind $buffer $::env(ECO_HOLD_CLOCK_REGISTERS)]
      if {![llength $registers]} break
      set cell [get_property $buffer ref_name]
      set faster [faster_cell $buffer]
      if {$faster ne ""} {
        set before [register_slacks $registers]
        replace_cell $buffer $faster
        set kept 1
        foreach {setup hold} [register_slacks $registers] {setup_before hold_before} $before {
          if {$setup < $setup_margin || $hold < min($margin, $hold_before)} {
            set kept 0
          }
        }
        if {!$kept} {
          replace_cell $buffer $cell
          break
        }
        dict set ::vt_swaps [[sta::sta_to_db_inst $buffer] getName] $faster
        incr swapped
      }
      set load [get_pins -quiet [get_full_name $buffer]/A]
    }
    puts [format "vt swap: %s keeps %.1f ps of hold, %.1f ps of setup" [get_full_name $endpoint] \
      [get_property $endpoint slack_min] [get_property $endpoint slack_max]]
  }
  puts "vt swap: $swapped clock buffers of registers under $margin ps of hold made faster"
}
