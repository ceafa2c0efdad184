set views $::env(VIEW_DIR)
set work $views/work
set design edinara_djt
file mkdir $work

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

write_abstract_lef -bloat_occupied_layers $views/$design.lef

# pins as routed, for the read-back of the abstract
set writer [open $work/pins.tsv w]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $writer [join [list [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
    }
  }
}
close $writer

# outline, obstructions and cell count, for the same read-back
set writer [open $work/outline.tsv w]
set die [$block getDieArea]
puts $writer [join [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \t]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $writer [join [list obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
}
puts $writer [join [list instances [llength [$block getInsts]]] \t]
close $writer

# netlists
# The netlist with supply pins keeps every cell for the chip's LVS. The
# other leaves out the cells without signal pins (fill, decap, taps) and
# keeps the antenna diodes, whose pins the parasitics load.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {^(POWER|GROUND)$}]
    if {![llength $signals]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_pwr.v

# nominal parasitics
# The routed block is extracted once with the kit's rules. The driver
# scales the wire capacitance to each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
write_spef $work/$design.spef
puts "VIEWS abstract done"
