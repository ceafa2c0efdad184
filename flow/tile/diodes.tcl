# antenna diodes at the tile's inputs
# The tile's abstract carries no antenna areas, so the top's antenna check
# does not see the gates inside a tile that a top net reaches, and the
# tile's own check does not see the top's wire. A diode goes beside each
# input pin and beside each gate that the pin's net drives, so that the
# gate is protected from the first metal on which the top's wire joins it.
# They go in after the repairs of this stage, which would otherwise count
# them as loads and could leave them behind a new buffer, and the nets of
# the diodes and of the cells that legalization moves are routed again.
# This file is sourced inside a proc of the stage, so add_diode reads
# the shared values from the global namespace.
set block [ord::get_db_block]
set ::core [$block getCoreArea]
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diode_width [$::diode_master getWidth]
set ::diode_height [$::diode_master getHeight]

global_route -start_incremental

proc add_diode {net x y} {
  set x [expr {min(max($x, [$::core xMin]), [$::core xMax] - $::diode_width)}]
  set y [expr {min(max($y, [$::core yMin]), [$::core yMax] - $::diode_height)}]
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master "input_diode_[incr ::input_diodes]"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

set ::input_diodes 0
set pins 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $sinks]} {
    continue
  }
  set box [$bterm getBBox]
  add_diode $net [$box xCenter] [$box yCenter]
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    add_diode $net $x $y
  }
  incr pins
}
puts "tile inputs: $::input_diodes antenna diodes on $pins input pins"

# Legalization moves the cells next to a diode's target aside. With them
# held in place, half of the diodes landed over 21 um from their pin or gate.
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental
