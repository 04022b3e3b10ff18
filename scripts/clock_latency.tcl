# usage: openroad -exit scripts/clock_latency.tcl with ODB, SPEF, CORNER (slow or fast), MODE and RESULT, from the project's root
# SPEF=placement estimates the wires of a database that is not routed; CLOCK_FAULT=1 drops clk_ring after the SDC
proc fail {message} {
  puts "FAIL clock latency ($::env(CORNER) $::env(MODE)): $message"
  exit 1
}

foreach name {ODB SPEF CORNER MODE RESULT} {
  if {![info exists ::env($name)]} {
    puts "FAIL clock latency: $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set sdc constraints/$mode.sdc
switch $corner {
  slow { set tag SS }
  fast { set tag FF }
  default { fail "unknown corner" }
}
foreach file [list $::env(ODB) $sdc] {
  if {![file exists $file]} {
    fail "no file at $file"
  }
}

# cells in the platform's release of each group
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach flavour {RVT LVT SLVT} {
    set library $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$release.lib
    if {$group ne "SEQ"} {
      append library .gz
    }
    if {![file exists $library]} {
      fail "no $tag Liberty at $library"
    }
    read_liberty $library
  }
}

# the SRAMs have a typical view only, which serves both corners
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram_256x128.lib

read_db $::env(ODB)
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$::env(SPEF) eq "placement"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "clock latency ($corner $mode): wires estimated from placement"
} elseif {[file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  fail "no parasitics at $::env(SPEF)"
}

# an ICG whose test enable is held at 1 passes no rising edge in OpenSTA, so shift mode is timed with scan_en free.
# the enable selects no clock path, so the latencies are those of the mode.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

if {[info exists ::env(CLOCK_FAULT)] && $::env(CLOCK_FAULT)} {
  delete_clock [get_clocks clk_ring]
  puts "clock latency ($corner $mode): fault run, clk_ring removed"
}

# late arrivals of the rising edge at every register's clock pin, with the SDC's derates
set unclocked {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master]} continue
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || ![string is double -strict $arrival] || abs($arrival) > 1e9} {
    # the spare flops' clock pins are tied low
    if {[regexp {^spare_[a-z0-9]+_[0-9]+_flop/CLK$} [get_full_name $pin]]} {
      incr spare_flops
    } else {
      lappend unclocked [get_full_name $pin]
    }
    continue
  }
  set clock [lindex $clocks 0]
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  lappend latency([get_full_name $clock]) [expr {$arrival - $rise}]
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins have no single clock, e.g. [lindex $unclocked 0]"
}

set handle [open $::env(RESULT) w]
foreach clock [lsort [array names latency]] {
  set values $latency($clock)
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $handle [format "%s %s %s %d %.1f %.1f %.1f %.1f" $corner $mode $clock [llength $values] $low $high $mean \
    [expr {$high - $low}]]
}
close $handle
foreach expected [lmap clock [all_clocks] {get_full_name $clock}] {
  if {![info exists latency($expected)]} {
    fail "clock $expected reaches no register"
  }
}
puts "clock latency ($corner $mode): [llength [array names latency]] clocks measured, $spare_flops unclocked spare flops left out"
