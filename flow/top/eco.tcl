# Setup and hold on the routed wires. The tree was balanced and the paths
# repaired on estimated wires. Here the routed top is extracted as sign-off
# extracts it, one set of wires with the corner's capacitance scale (12% up
# at slow, 12% down at fast), and the endpoints that still miss are repaired.
# Only the new cells move, into free sites, and only their nets are routed
# again.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Extraction drops the router's patches from the database in memory, which
# then breaks minimum area on thousands of wires. A snapshot is extracted
# in a session of its own, and this one only reads the result.
proc read_extracted {} {
  set snapshot $::env(RESULTS_DIR)/eco_snapshot.odb
  set nominal $::env(RESULTS_DIR)/eco_nominal.spef
  set script $::env(RESULTS_DIR)/eco_extract.tcl
  write_db $snapshot
  set writer [open $script w]
  puts $writer "read_db $snapshot"
  puts $writer "define_process_corner -ext_model_index 0 X"
  puts $writer "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $writer "write_spef $nominal"
  close $writer
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
  set reader [open $nominal]
  set text [read $reader]
  close $reader
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set file $::env(RESULTS_DIR)/eco_$corner.spef
    set writer [open $file w]
    puts -nonewline $writer [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $writer
    read_spef -corner $corner $file
    file delete $file
  }
  file delete $snapshot $nominal $script
}

proc report_slack {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "eco %s %s: setup %.3f ns, hold %.3f ns" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
}

# One round: repairs on the extracted wires, new and resized cells into
# free sites with the others held, and only the nets that reach them
# routed again. Returns the number of cells added or changed.
proc eco_round {label trim} {
  set block [ord::get_db_block]
  set old [dict create]
  foreach inst [$block getInsts] {
    dict set old $inst [$inst getMaster]
  }
  global_route -start_incremental
  if {$trim} {
    trim_clocks
  }

  # Slew and capacitance on the routed wires. The long nets from the
  # feeder strip to the tiles detour round the sram columns, which the
  # placement estimate does not see.
  repair_design -slew_margin 5 -cap_margin 5 -verbose

  # Setup and hold. This session's hold at the fast corner matched
  # sign-off's to 1 ps in run top-signoff-8, but routing the touched nets
  # again took 32 ps from it, which the margin covers with 18 ps to spare.
  repair_timing -setup_margin 0 -hold_margin 0.05 -verbose

  set changed [lmap inst [$block getInsts] {
    expr {[dict exists $old $inst] && [$inst getMaster] eq [dict get $old $inst] ? [continue] : $inst}
  }]
  if {![llength $changed]} {
    global_route -end_incremental
    puts "eco $label: nothing to repair"
    return 0
  }

  # new cells into free sites, the others held where they are
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $old $inst] && [$inst getMaster] eq [dict get $old $inst] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # wires of the nets, clock nets included, that reach a new or resized cell
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets $net 1
      }
    }
  }
  foreach net [dict keys $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco $label: [expr {[llength [$block getInsts]] - [dict size $old]}] cells added, [llength $changed] new or changed, [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route {*}$::all_args

  # rerouted nets checked for antennas again
  for {set round 1} {$round <= 3 && [repair_antennas]} {incr round} {
    detailed_route {*}$::all_args
  }
  return [llength $changed]
}

read_extracted
report_slack before
source [file join $::env(TOP_FLOW_DIR) clock_trim.tcl]
report_clocks before

# The first round trims the clock and repairs what the routed wires show.
# Its new cells and buffers are timed on estimated wires until routed, so
# a second round mends what their routing shows.
eco_round first 1
read_extracted
report_slack between
if {[eco_round second 0]} {
  read_extracted
}
report_slack after
report_clocks after
