# usage: openroad -exit scripts/slvt_share.tcl with ODB and LIMIT_PCT; SLVT_FAULT=1 swaps every cell to SLVT first
proc fail {message} {
  puts "FAIL slvt share: $message"
  exit 1
}

foreach name {ODB LIMIT_PCT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file exists $::env(ODB)]} {
  fail "no database at $::env(ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(ODB) holds no block"
}
set db [ord::get_db]

# the fault swaps in memory only, the database on disk is not written
if {[info exists ::env(SLVT_FAULT)] && $::env(SLVT_FAULT)} {
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> base]} {
      set twin [$db findMaster ${base}SL]
      $inst setDoNotTouch 0
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
      }
    }
  }
  puts "slvt share: fault run, $swapped cells swapped to SLVT in memory"
}

# standard cells without fill, decap and taps
set count(R) 0
set count(L) 0
set count(SL) 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  set name [$master getName]
  if {[string match DECAP* $name]} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    fail "[$inst getName] is a $name, of no known flavour"
  }
  incr count($flavour)
}
set total [expr {$count(R) + $count(L) + $count(SL)}]
if {$total == 0} {
  fail "$::env(ODB) holds no standard cell"
}

set share [expr {100.0 * $count(SL) / $total}]
puts [format "slvt share: %d cells, %d LVT (%.1f%%), %d RVT (%.1f%%), %d SLVT (%.1f%%) in %s" $total \
  $count(L) [expr {100.0 * $count(L) / $total}] $count(R) [expr {100.0 * $count(R) / $total}] \
  $count(SL) $share [file tail $::env(ODB)]]
if {$share > $::env(LIMIT_PCT)} {
  fail [format "SLVT is %.2f%% of the cells, over the limit of %s%%" $share $::env(LIMIT_PCT)]
}
puts [format "PASS slvt share: SLVT is %.2f%% of the cells, within %s%%" $share $::env(LIMIT_PCT)]
