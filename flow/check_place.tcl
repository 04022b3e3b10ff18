# the placed design against each mode's constraints: every endpoint constrained, every name found,
# macros legal and every supply pin connected
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source flow/design_queries.tcl
read_db [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set block [ord::get_db_block]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# a constraint whose object query comes back empty is an error here
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [checked_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      fail "COMMAND $args matches nothing"
    }
    return $found
  }]
}

# one mode's constraints
read_sdc $::env(CHECK_SDC)

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave every gated flop of
# shift mode unclocked here. the enable is freed for this check, with an input delay on the core clock, so
# that shift and capture paths are both timed.
if {[info exists ::env(CHECK_FREE_PORTS)]} {
  unset_case_analysis [get_ports $::env(CHECK_FREE_PORTS)]
  set_input_delay 0 -clock clk [get_ports $::env(CHECK_FREE_PORTS)]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [string trim [sta::redirect_string_end]]

# the pins of the tied-off spares are counted apart, and a section of the report that names only spare pins
# is no problem
source flow/spare_queries.tcl
set problems {}
set spare_pins 0
set spare_sections {}
set header ""
set items {}
foreach line [concat [split $report "\n"] [list "Warning: end"]] {
  if {[string match "Warning:*" $line] || [string match "Error:*" $line]} {
    if {$header eq ""} {
      lappend problems {*}$items
    } else {
      set others [lmap item $items {
        if {[regexp $::spare_pattern [lindex [split [string trim $item] /] 0]]} {
          incr spare_pins
          continue
        }
        set item
      }]
      if {[llength $others] || ![llength $items]} {
        lappend problems $header {*}$others
      } else {
        lappend spare_sections [string trim [string map {Warning: ""} $header]]
      }
    }
    set header $line
    set items {}
  } elseif {[string trim $line] ne ""} {
    lappend items $line
  }
}
set problems [join $problems "\n"]
puts "check_setup: $spare_pins pins of spares counted apart, in [join $spare_sections {; }]"
foreach problem [spare_problems $block] {
  fail "spare: $problem"
}
if {$problems ne ""} {
  fail "check_setup reports\n$problems"
} else {
  puts "pass: $::env(CHECK_SDC), every endpoint constrained"
}

# macros inside the core, on the grid, fixed and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros $inst
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % 1 || $y % 1} {
    fail "[$inst getName] is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set one [[lindex $macros $i] getBBox]
    set other [[lindex $macros $j] getBBox]
    if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
puts "checked [llength $macros] macros"

# standard cells legal
sta::redirect_string_begin
set placement [catch {check_placement -verbose} message]
set report [sta::redirect_string_end]
if {$placement} {
  fail "check_placement: $message"
}

# supply pins on supply nets, and each grid in one piece
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
      if {$floating <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$floating} {
  fail "$floating supply pins in all are off their nets"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/check_place_$net.rpt} message]} {
    fail "$net grid: $message"
  } else {
    puts "pass: $net grid"
  }
}

if {$failures} {
  puts "PLACE CHECK FAIL: $failures failures with $::env(CHECK_SDC)"
  exit 1
}
puts "PLACE CHECK PASS with $::env(CHECK_SDC)"
