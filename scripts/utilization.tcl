# usage: openroad -exit scripts/utilization.tcl with ODB, STAGE (start or end), and TARGET_PCT and TOLERANCE_PCT at the start
proc fail {message} {
  puts "FAIL utilization: $message"
  exit 1
}

foreach name {ODB STAGE} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set stage $::env(STAGE)
if {$stage ni {start end}} {
  fail "STAGE is '$stage', not start or end"
}
if {![file exists $::env(ODB)]} {
  fail "no database at $::env(ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(ODB) holds no block"
}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area [expr {$core_width * $core_height}]
if {$core_area <= 0} {
  fail "$::env(ODB) has no core area"
}

# fill and decap count as free space
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set taps 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    incr taps
  } elseif {[$master isFiller] || [string match DECAP* [$master getName]]} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0} {
  fail "$::env(ODB) holds no standard cell"
}
if {$stage eq "start" && $taps == 0} {
  fail "$::env(ODB) has no tap cells yet"
}

set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "utilization %s: %d cells %.1f um2, %d taps %.1f um2, %d macros %.1f um2, core %.3f x %.3f um = %.1f um2" \
  $stage $cells $cell_area $taps $tap_area $macros $macro_area $core_width $core_height $core_area]
puts [format "utilization %s: %.2f%% of the core (%s)" $stage $utilization [file tail $::env(ODB)]]

if {$stage eq "start"} {
  foreach name {TARGET_PCT TOLERANCE_PCT} {
    if {![info exists ::env($name)]} {
      fail "$name is not set"
    }
  }
  set target $::env(TARGET_PCT)
  set tolerance $::env(TOLERANCE_PCT)
  if {abs($utilization - $target) > $tolerance} {
    fail [format "starting utilization %.2f%% is outside %s%% +- %s points" $utilization $target $tolerance]
  }
  puts [format "PASS utilization: starting utilization %.2f%% is within %s%% +- %s points" $utilization $target $tolerance]
} else {
  puts [format "PASS utilization: final utilization %.2f%%" $utilization]
}
