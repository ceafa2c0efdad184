# antenna diodes at the tile's inputs
# The tile's abstract carries no antenna areas, so the top's antenna check
# does not see the gates inside a tile that a top net reaches, and the
# tile's own check does not see the top's wire. Each input pin's diode
# stands on its site beside the pin since the floorplan, and is connected
# here, after this stage's repairs, which would otherwise count it as a load
# and could leave it behind a new buffer. Each gate on a pin's net also gets
# a diode beside it, and the nets of the diodes and of the cells that
# legalization moves are routed again.
# This file is sourced inside a proc of the stage, so add_diode reads the
# shared values from the global namespace.
source $::env(TILE_FLOW_DIR)/diode_sites.tcl

set block [ord::get_db_block]
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode {net x y} {
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master "gate_diode_[incr ::gate_diodes]"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

global_route -start_incremental

set ::gate_diodes 0
set pins 0
set index 0
foreach site [input_diode_sites] {
  lassign $site pin x y orient
  set diode [$block findInst "input_diode_$index"]
  incr index
  if {$diode eq "NULL" || [$diode getLocation] ne [list $x $y]} {
    error "no diode on the site of input $pin"
  }
  set net [[$block findBTerm $pin] getNet]
  set sinks {}
  if {$net ne "NULL"} {
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  }
  if {![llength $sinks]} {
    odb::dbInst_destroy $diode
    continue
  }
  [$diode findITerm A] connect $net
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    add_diode $net $x $y
  }
  incr pins
}
puts "tile inputs: $pins pin diodes, $::gate_diodes gate diodes"

global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental
