source $::env(SCRIPTS_DIR)/load.tcl
set design $::env(DESIGN_NAME)
set corner $::env(VIEWS_CORNER)
set library_name ${design}_$::env(VIEWS_CORNER_NAME)
set model $::env(VIEWS_DIR)/$library_name.lib
file delete $model

# one corner's Liberty alone. with several corners loaded, every model gets the slow clock-to-output.
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)

# the SDC comes before the parasitics, so that its output loads are timed with them
read_sdc constraints/views.sdc
read_spef $::env(VIEWS_DIR)/$design.spef

# clocks are propagated here rather than by the SDC, which leaves the port delays without a reference
# pin. write_timing_model replaces the port delays, and OpenSTA can crash on removing a referenced one.
if {$::env(VIEWS_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# nothing is timed ahead of the model. a report_checks earlier in the session added 28 ps to every
# clock-to-output arc, against the timer's own path delay.
write_timing_model -library_name $library_name -cell_name $design $model
if {![file exists $model] || [file size $model] == 0} {
  puts "FAIL views: no timing model at $model"
  exit 1
}
