# the layout that the picture is drawn from: the GDS, or a DEF of the database while there is none. names,
# pins and supply shapes always come from the database, because the GDS carries no net or instance names.
source $::env(SCRIPTS_DIR)/load.tcl
set work $::env(PICTURE_WORK)
file mkdir $work

set database $::env(PICTURE_ODB)
if {![file readable $database]} {
  puts "FAIL layout picture: cannot read the database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL layout picture: no block in $database"
  exit 1
}

set gds $::env(PICTURE_GDS)
if {$gds ne "" && [file exists $gds]} {
  if {![file readable $gds]} {
    puts "FAIL layout picture: cannot read $gds"
    exit 1
  }
  set layout $gds
} else {
  puts "layout picture: no GDS at '$gds', drawing from $database"
  set layout $work/layout.def
  write_def $layout
}

proc box_microns {box} {
  return [format "%.4f %.4f %.4f %.4f" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

set shapes_path $work/shapes.txt
set shapes [open $shapes_path w]
puts $shapes "die [box_microns [$block getDieArea]]"

# macros by instance name
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $shapes "macro [$inst getName] [$master getName] [box_microns [$inst getBBox]]"
  }
}

# signal pins of the block. the supply pins are the M9 straps, which come with the special wires.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $shapes "pin [$bterm getName] [[$box getTechLayer] getName] [box_microns $box]"
    }
  }
}

# wires of special nets (the grid, its rails and anything else routed as special), without their vias
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $shapes "special [$net getName] [[$box getTechLayer] getName] [box_microns $box]"
      }
    }
  }
}
close $shapes

set sources [open $work/sources.txt w]
puts $sources "layout $layout"
puts $sources "shapes $shapes_path"
puts $sources "tech $::env(KLAYOUT_TECH_FILE)"
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  puts $sources "lef $lef"
}
close $sources
