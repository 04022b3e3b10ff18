# the layout that the picture is drawn from: the GDS, or a DEF of the database while there is none
source $::env(SCRIPTS_DIR)/load.tcl
set work $::env(PICTURE_WORK)
file mkdir $work

set gds $::env(PICTURE_GDS)
if {$gds ne "" && [file exists $gds]} {
  set layout $gds
} else {
  read_db $::env(PICTURE_ODB)
  set layout $work/layout.def
  write_def $layout
}

set sources [open $work/sources.txt w]
puts $sources "layout $layout"
puts $sources "tech $::env(KLAYOUT_TECH_FILE)"
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  puts $sources "lef $lef"
}
close $sources
