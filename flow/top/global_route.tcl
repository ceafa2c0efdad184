# clock nets on the upper signal layers, as the tree was balanced
set_routing_layers -clock Metal4-Metal5

# wire capacitance at the corners
# Sign-off extracts the slow corner with 12% more wire capacitance than the
# nominal rules and the fast corner with 12% less, so repair from here on
# sees the same spread.
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer resistance capacitance} {
    Metal1 8.54576e-03 1e-10
    Metal2 2.53519e-03 1.69121e-04
    Metal3 1.54329e-03 1.82832e-04
    Metal4 6.31424e-04 1.66454e-04
    Metal5 6.84051e-04 8.57431e-05
  } {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}

# antenna diodes at the tiles' edges
# The tile's abstract carries no antenna areas, so neither the router nor its
# antenna check sees the gates inside a tile that a top net reaches, or the
# tile's own wire on a net that it drives. A diode goes beside each tile input
# that has top wiring and beside each top gate that a tile drives. Nets
# between abutting tiles have no top wiring and get none.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode {net x y {prefix tile_diode}} {
  set name "${prefix}_[incr ::diodes]"
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

set ::diodes 0
set ::diode_master $diode_master
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "djt_tile"} {
    continue
  }
  set tile_box [$tile getBBox]
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set top_pins [lsearch -all -inline -not -exact \
      [lmap other [$net getITerms] {expr {[[[$other getInst] getMaster] getName] eq "djt_tile" ? "tile" : $other}}] tile]
    if {![llength $top_pins] && ![llength [$net getBTerms]]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xCenter] [expr {[$tile_box yMax] + round(2 * $dbu)}]
    } else {
      foreach other $top_pins {
        if {[$other isInputSignal] && ![[[$other getInst] getMaster] isBlock]} {
          lassign [[$other getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "tile edges: $::diodes antenna diodes"

# antenna diodes at the sram inputs
# An sram's own wire on an input takes up to 41% of the antenna limit, and
# repair_antennas left some inputs over it. A diode goes in the first row
# beside each input pin, past the macro's halo. The clock pins are left to
# the tree's own buffers.
set sram_diodes 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock] || [[$sram getMaster] getName] eq "djt_tile"} {
    continue
  }
  set box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
        [[$iterm getMTerm] getName] eq "A_CLK"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
      set y [expr {[$box yMin] - round(2 * $dbu) - [$diode_master getHeight]}]
    } else {
      set y [expr {[$box yMax] + round(2 * $dbu)}]
    }
    add_diode $net [$pin xCenter] $y sram_diode
    incr sram_diodes
  }
}
puts "sram inputs: $sram_diodes antenna diodes"

# Legalization moves the placed cells next to a diode's target aside, so
# that the diode lands beside its pin.
global_connect
detailed_placement
check_placement -verbose
