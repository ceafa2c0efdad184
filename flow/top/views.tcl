# One corner a session: with several corners loaded, write_timing_model gives
# every view the slow corner's clock to output, which hides hold at the chip.
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set work $views/work
set design edinara_djt

# The model is written from the flat block, the tiles as their routed
# netlists with their own extraction, so that its clock tree paths count the
# tiles' own insertion. Written on the tiles' timing views, it gave the
# latest falling edge of clk at the fast corner as 0.828 ns against the
# block's 1.490 ns, the tile's own 0.662 ns left out.
foreach library $::env(VIEW_FLAT_LIBS_[string toupper $corner]) {
  read_liberty $library
}
read_verilog $work/tile/djt_tile.v
read_verilog $views/$design.v
link_design $design
read_spef $views/${design}_$corner.spef
foreach tile [get_cells -filter "ref_name == djt_tile"] {
  read_spef -path [get_full_name $tile] $work/tile/djt_tile_$corner.spef
}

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

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "VIEWS liberty $corner done"
