# antenna diode sites held beside the input pins
# The rows by the pins fill up in placement, and diodes legalized there
# after routing landed a median 21 um away, joined to the pin only on a
# higher metal. The diodes stand on their sites from here on and are
# connected once the input nets are final.
source $::env(TILE_FLOW_DIR)/diode_sites.tcl

set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_antennanp]
set index 0
foreach site [input_diode_sites] {
  lassign $site pin x y orient
  set diode [odb::dbInst_create $block $master "input_diode_$index"]
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus FIRM
  incr index
}
puts "tile inputs: $index diode sites held"
