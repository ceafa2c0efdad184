# One corner a session: with several corners loaded, write_timing_model gives
# every view the slow corner's clock to output, which hides hold at the chip.
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set work $views/work
set design edinara_djt

foreach library $::env(VIEW_LIBS_[string toupper $corner]) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)

# flow constraints without port constraints
# write_timing_model sets its own port delays and drops loads, but it keeps
# set_driving_cell and counts the clock port's driver into every arc.
set reader [open $::env(VIEW_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $reader] \n] \
  {^(current_design|set_driving_cell|set_load|set_input_delay|set_output_delay) }]
close $reader
set constraints $work/${design}_model_$corner.sdc
set writer [open $constraints w]
puts $writer [join $lines \n]
close $writer
read_sdc $constraints

read_spef $views/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "VIEWS liberty $corner done"
