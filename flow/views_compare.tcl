# usage: sta -exit flow/views_compare.tcl with VIEWS_DIR, VIEWS_NAME, VIEWS_CORNER_NAME, VIEWS_LIBRARIES,
# VIEWS_MODEL (setup), VIEWS_HOLD_MODEL and VIEWS_TABLE. a model of another corner, or a setup model in the place
# of the hold model, must fail.
proc fail {message} {
  puts "FAIL views compare ($::env(VIEWS_CORNER_NAME)): $message"
  exit 1
}

foreach name {VIEWS_DIR VIEWS_NAME VIEWS_CORNER_NAME VIEWS_LIBRARIES VIEWS_MODEL VIEWS_HOLD_MODEL VIEWS_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL views compare: $name is not set"
    exit 1
  }
}
set design $::env(VIEWS_NAME)
set corner $::env(VIEWS_CORNER_NAME)
set netlist $::env(VIEWS_DIR)/$design.v
set parasitics $::env(VIEWS_DIR)/${design}_$corner.spef
file delete $::env(VIEWS_TABLE)
foreach file [list $netlist $parasitics $::env(VIEWS_MODEL) $::env(VIEWS_HOLD_MODEL) {*}$::env(VIEWS_LIBRARIES)] {
  if {![file exists $file]} {
    fail "no file at $file"
  }
}
set port_patterns {vec_* cmd_* res_* ring_*}

# each figure in ps with the port delays and uncertainty at zero: setup and hold that an input needs around
# the clock edge at the clock port, and the latest and earliest change at an output after it
proc measure {} {
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  set figures {}
  foreach port [get_ports $::port_patterns] {
    set name [get_full_name $port]
    set clock [expr {[string match ring_* $name] ? "clk_ring" : "clk"}]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
      foreach {figure side} {setup max hold min} {
        set value ""
        foreach path_end [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          set slack [sta::time_sta_ui [$path_end slack]]
          set period [sta::time_sta_ui [[$path_end target_clk] period]]
          set candidate [expr {$figure eq "setup" ? $period - $slack : -$slack}]
          if {$value eq "" || $candidate > $value} {
            set value $candidate
          }
        }
        dict set figures $name $figure $value
      }
    } else {
      set_output_delay 0 -clock $clock $port
      set arrivals {}
      foreach edge {rise fall} {
        foreach side {max min} {
          set paths [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 \
            -endpoint_path_count 1]
          foreach path_end $paths {
            dict lappend arrivals $side [sta::time_sta_ui [$path_end data_arrival_time]]
          }
        }
      }
      set late [expr {[dict exists $arrivals max] ? [tcl::mathfunc::max {*}[dict get $arrivals max]] : ""}]
      set early [expr {[dict exists $arrivals min] ? [tcl::mathfunc::min {*}[dict get $arrivals min]] : ""}]
      dict set figures $name late $late
      dict set figures $name early $early
    }
  }
  return $figures
}

foreach library $::env(VIEWS_LIBRARIES) {
  read_liberty $library
}

# the models, in a wrapper with the block's own ports, are linked first: once the netlist is read, its module
# would take the place of the Liberty cell of the same name. the setup model serves late paths and the hold
# model early ones, as a chip reads them.
read_liberty -max $::env(VIEWS_MODEL)
read_liberty -min $::env(VIEWS_HOLD_MODEL)
set wrapper [file rootname $::env(VIEWS_TABLE)]_wrapper.v
set input [open $netlist]
set header ""
while {[gets $input line] >= 0 && ![regexp {^\s*(wire|assign)\s|\(\.} $line]} {
  append header $line\n
}
close $input
if {![regexp "module $design \\((.*?)\\);" $header -> port_list]} {
  fail "no module $design in $netlist"
}
set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s.*;} $header]
set connections {}
foreach port [split [string map {" " "" "\n" ""} $port_list] ,] {
  lappend connections ".$port\($port\)"
}
set handle [open $wrapper w]
puts $handle "module views_compare_top ($port_list);"
puts $handle [join $declarations \n]
puts $handle "  $design u_model ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design views_compare_top
if {[get_lib_cells -quiet */$design] eq "" || [get_cells -quiet u_model] eq ""} {
  fail "the model of $design was not linked from $::env(VIEWS_MODEL) and $::env(VIEWS_HOLD_MODEL)"
}
read_sdc constraints/views.sdc
set_propagated_clock [all_clocks]
set model [measure]

# flat timing of the netlist and parasitics that the model was written from
read_verilog $netlist
link_design $design
read_sdc constraints/views.sdc
read_spef $parasitics
set_propagated_clock [all_clocks]
set flat [measure]

# table by port, worst bit of each figure, and the largest difference over the bits
set limit 5.0
if {[lsort [dict keys $model]] ne [lsort [dict keys $flat]]} {
  fail "the model's ports of $port_patterns are not the netlist's"
}
set rows {}
dict for {name figures} $flat {
  regsub {\[\d+\]$} $name {} port
  dict for {figure value} $figures {
    set other [dict get $model $name $figure]
    if {($value eq "") != ($other eq "")} {
      fail "$name has a $figure figure in [expr {$value eq "" ? "the model" : "flat timing"}] alone"
    }
    if {$value eq ""} {
      continue
    }
    set worse [expr {$figure eq "early" ? "min" : "max"}]
    set key [list $port $figure]
    if {![dict exists $rows $key]} {
      dict set rows $key [list 0 $value $other 0]
    }
    lassign [dict get $rows $key] bits flat_worst model_worst difference
    dict set rows $key [list [incr bits] [tcl::mathfunc::$worse $flat_worst $value] \
      [tcl::mathfunc::$worse $model_worst $other] [expr {max($difference, abs($value - $other))}]]
  }
}
if {[dict size $rows] == 0} {
  fail "no port of $port_patterns has a timing path"
}

set handle [open $::env(VIEWS_TABLE) w]
puts $handle "views compare at $corner: [file tail $::env(VIEWS_MODEL)] and [file tail $::env(VIEWS_HOLD_MODEL)]\
  against flat timing of [file tail $netlist] with [file tail $parasitics], ps"
puts $handle [format "%-16s %5s %-7s %9s %9s %11s" port bits figure flat model difference]
set passed 0
set failed {}
foreach key [lsort [dict keys $rows]] {
  lassign $key port figure
  lassign [dict get $rows $key] bits flat_worst model_worst difference
  set note ""
  if {$difference <= $limit} {
    incr passed
  } else {
    set note "over $limit ps"
    lappend failed "$port $figure"
  }
  puts $handle [format "%-16s %5d %-7s %9.1f %9.1f %11.1f  %s" $port $bits $figure $flat_worst $model_worst \
    $difference $note]
}
close $handle
set handle [open $::env(VIEWS_TABLE)]
puts -nonewline [read $handle]
close $handle
if {[llength $failed]} {
  fail "[llength $failed] figures differ by more than $limit ps: [join $failed {, }]"
}
puts "PASS views compare ($corner): $passed figures within $limit ps"
