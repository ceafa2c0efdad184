# One corner a session: with several corners loaded, write_timing_model gives
# every view the slow corner's clock to output, which hides hold at the top.
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set results $::env(RESULTS_DIR)
set views $::env(VIEW_DIR)
file mkdir $views

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $results/$stage.odb

# constraints without port drivers
# write_timing_model counts the clock port's driver into every arc, so the
# flow's constraints are read here without set_driving_cell.
set reader [open $results/$stage.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $reader] \n] {^set_driving_cell }]
close $reader
set constraints $views/$::env(DESIGN_NAME)_$corner.sdc
set writer [open $constraints w]
puts $writer [join $lines \n]
close $writer
read_sdc $constraints
file delete $constraints

# parasitics
# A routed tile is extracted with the kit's nominal rules, and its wire
# capacitance is scaled to the corner as sign-off scales it (12% above
# nominal at slow, 12% below at fast).
if {[regexp {^(5_2|5_3|6)_} $stage]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set parasitics $views/$::env(DESIGN_NAME)_$corner.spef
  write_spef $parasitics
  set scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
  set reader [open $parasitics]
  set text [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] [read $reader]]
  close $reader
  set writer [open $parasitics w]
  puts -nonewline $writer $text
  close $writer
  read_spef $parasitics
  file delete $parasitics
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef

# Clock arrival inside the tile by the slew at its clock pin, for the top's
# clock trim. The model gives the tree's paths from an ideal edge at the
# pin, which came 0.11 ns early against flat timing at the top's slow
# corner. Each register counts midway between its early and its late
# arrival under the block's OCV, as flat timing counts it.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_propagated_clock [all_clocks]
set registers [all_registers -clock clk -clock_pins -edge_triggered]
set writer [open $views/$::env(DESIGN_NAME)_clock_$corner.tsv w]
puts $writer "slew\tearliest\tlatest\tregisters"
foreach slew {0.02 0.05 0.1 0.15 0.2 0.3 0.4 0.6} {
  set_input_transition $slew [get_ports clk]
  sta::worst_slack -max
  set times {}
  foreach pin $registers {
    set found {}
    foreach side {min max} {
      set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
      while {[$paths has_next]} {
        lappend found [expr {[[$paths next] arrival] * 1e9}]
      }
      $paths finish
    }
    if {![llength $found]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend times [expr {([tcl::mathfunc::min {*}$found] + [tcl::mathfunc::max {*}$found]) / 2}]
  }
  puts $writer [format "%.3f\t%.4f\t%.4f\t%d" $slew [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}
close $writer
