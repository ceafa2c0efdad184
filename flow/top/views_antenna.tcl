set design edinara_djt
set table $::env(VIEW_ANTENNA_TABLE)
set work [file dirname $table]

# antenna figures by master pin
# The Tcl API cannot hand back a pin's antenna areas (getGateArea and
# getDiffArea fill a C++ vector), so each library is written out with
# OpenROAD's own LEF writer and the figures are read from that text. A pin
# with figures on several layers counts with the largest, the figure at its
# top layer, as OpenROAD's antenna checker counts it.
proc master_figures {database side} {
  set figures {}
  foreach library [$database getLibs] {
    set path $::work/antenna_${side}_[$library getName].lef
    odb::write_macro_lef $library $path
    set reader [open $path]
    set lines [split [read $reader] \n]
    close $reader
    file delete $path
    set master ""
    set pin ""
    set oxide OXIDE1
    foreach line $lines {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} continue
      if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set oxide OXIDE1
        continue
      }
      if {[regexp {^\s*ANTENNAMODEL\s+(\S+)} $line -> oxide]} continue
      if {![regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind value]} continue
      if {$kind eq "GATE" && $oxide ne "OXIDE1"} {
        error "$master/$pin has a gate area under $oxide, which this count does not handle"
      }
      set key [list $master $pin]
      set pair {0.0 0.0}
      if {[dict exists $figures $key]} { set pair [dict get $figures $key] }
      set index [expr {$kind eq "GATE" ? 0 : 1}]
      lset pair $index [expr {max([lindex $pair $index], $value)}]
      dict set figures $key $pair
    }
  }
  return $figures
}

read_db $::env(VIEW_ODB)
set top [ord::get_db_block]
if {[$top getName] ne $design} {
  error "$::env(VIEW_ODB) holds [$top getName], not $design"
}
set top_figures [master_figures [ord::get_db] top]

# the tile, from its own routed database
# The tiles are identical, so one database serves every instance.
set tile_db [odb::dbDatabase_create]
odb::read_db $tile_db $::env(VIEW_TILE_ODB)
set tile [[$tile_db getChip] getBlock]
set tile_master [$tile getName]
set tile_figures [master_figures $tile_db tile]
set tile_instances [lmap instance [$top getInsts] {
  if {[[$instance getMaster] getName] ne $tile_master} continue
  $instance getName
}]
if {![llength $tile_instances]} {
  error "$design has no instance of $tile_master, the block in $::env(VIEW_TILE_ODB)"
}
puts "VIEWS antenna tile $tile_master from $::env(VIEW_TILE_ODB) for [llength $tile_instances] instances: $tile_instances"

# gates and diffusion on a port's net
# A tile pin is followed to its net inside the tile, and from there through
# any other pin of that net (a feedthrough) back to the net outside.
proc port_figures {net} {
  global top tile tile_master top_figures tile_figures
  set totals [dict create gate 0.0 diff 0.0 gates 0 drivers 0 \
    tile_gate 0.0 tile_diff 0.0 tile_gates 0 tile_drivers 0 sram_gates 0]
  set ports {}
  set crossed {}
  set seen {}
  set queue [list [list top "" $net]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    if {[dict exists $seen $entry]} continue
    dict set seen $entry 1
    lassign $entry side instance net
    if {$side eq "top"} {
      set figures $top_figures
    } else {
      set figures $tile_figures
    }

    foreach iterm [$net getITerms] {
      set owner [$iterm getInst]
      set master [[$owner getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$side eq "top" && $master eq $tile_master} {
        set bterm [$tile findBTerm $pin]
        if {$bterm eq "NULL"} {
          error "$tile_master has no pin $pin, which [$owner getName] connects to [$net getName]"
        }
        set inner [$bterm getNet]
        if {$inner eq "NULL"} {
          error "pin $pin of $tile_master has no net inside the tile"
        }
        dict set crossed "[$owner getName]/$pin" 1
        lappend queue [list tile [$owner getName] $inner]
        continue
      }
      set key [list $master $pin]
      if {![dict exists $figures $key]} {
        error "no antenna figure for $master/$pin ([$owner getName] on [$net getName])"
      }
      lassign [dict get $figures $key] gate diff
      if {$gate > 0} {
        dict set totals gate [expr {[dict get $totals gate] + $gate}]
        dict incr totals gates
        if {[[$owner getMaster] isBlock]} { dict incr totals sram_gates }
      }
      if {$diff > 0} {
        dict set totals diff [expr {[dict get $totals diff] + $diff}]
        dict incr totals drivers
      }
      if {$side eq "tile"} {
        if {$gate > 0} {
          dict set totals tile_gate [expr {[dict get $totals tile_gate] + $gate}]
          dict incr totals tile_gates
        }
        if {$diff > 0} {
          dict set totals tile_diff [expr {[dict get $totals tile_diff] + $diff}]
          dict incr totals tile_drivers
        }
      }
    }

    if {$side eq "top"} {
      foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
      continue
    }
    set owner [$top findInst $instance]
    foreach bterm [$net getBTerms] {
      set outer [$owner findITerm [$bterm getName]]
      if {$outer eq "NULL"} {
        error "$instance has no pin [$bterm getName] of $tile_master"
      }
      if {[$outer getNet] ne "NULL"} {
        lappend queue [list top "" [$outer getNet]]
      }
    }
  }
  dict set totals tile_pins [dict size $crossed]
  dict set totals ports [lsort -unique $ports]
  return $totals
}

# figures by port
set rows {}
set merged {}
foreach bterm [$top getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "port $name of $design has no net"
  }
  set totals [port_figures $net]
  dict set totals direction [$bterm getIoType]
  dict set rows $name $totals
  if {[llength [dict get $totals ports]] > 1} {
    dict set merged [dict get $totals ports] 1
  }
}
if {![dict size $rows]} {
  error "$design has no signal ports"
}

# table
set columns {pin direction gate_area_um2 diff_area_um2 gates drivers_diodes
  tile_gate_area_um2 tile_diff_area_um2 tile_gates tile_drivers_diodes tile_pins}
set writer [open $table w]
puts $writer [join $columns \t]
foreach name [lsort -dictionary [dict keys $rows]] {
  set row [dict get $rows $name]
  puts $writer [join [list $name [dict get $row direction] \
    [format %.6f [dict get $row gate]] [format %.6f [dict get $row diff]] \
    [dict get $row gates] [dict get $row drivers] \
    [format %.6f [dict get $row tile_gate]] [format %.6f [dict get $row tile_diff]] \
    [dict get $row tile_gates] [dict get $row tile_drivers] [dict get $row tile_pins]] \t]
}
close $writer

# figures into the abstract
# The figures carry no LAYER: LEF 5.8 then applies them on every layer, and
# the gate area belongs to the pin's default model, OXIDE1. Values are
# printed with six significant digits, which OpenROAD's LEF writer gives
# back unchanged for the read-back. A zero figure is left out, as it says
# nothing a missing one does not.
proc lef_value {value} {
  set text [format %.6g $value]
  if {[string match *e* $text]} {
    error "antenna area $value um2 is out of range for the abstract"
  }
  return $text
}

set reader [open $::env(VIEW_LEF_IN) rb]
set lines [split [read $reader] \n]
close $reader
set supplies [lmap bterm [$top getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  $bterm getName
}]
set output {}
set macro ""
set pin ""
set written {}
set added 0
foreach line $lines {
  regexp {^\s*MACRO\s+(\S+)} $line -> macro
  if {[regexp {^\s*ANTENNA} $line]} {
    error "$::env(VIEW_LEF_IN) already has antenna figures: $line"
  }
  if {$macro eq $design && $pin eq ""} {
    regexp {^(\s*)PIN\s+(\S+)\s*$} $line -> indent pin
  } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
    if {[dict exists $rows $pin]} {
      set row [dict get $rows $pin]
      if {[dict get $row diff] > 0} {
        lappend output "$indent  ANTENNADIFFAREA [lef_value [dict get $row diff]] ;"
        incr added
      }
      if {[dict get $row gate] > 0} {
        lappend output "$indent  ANTENNAGATEAREA [lef_value [dict get $row gate]] ;"
        incr added
      }
      dict set written $pin 1
    } elseif {$pin ni $supplies} {
      error "pin $pin of the abstract is no port of $design"
    }
    set pin ""
  }
  lappend output $line
}
set missing [lmap name [dict keys $rows] {
  if {[dict exists $written $name]} continue
  set name
}]
if {[llength $missing]} {
  error "[llength $missing] ports of $design have no pin in the abstract: [lrange $missing 0 4]"
}
set writer [open $::env(VIEW_LEF_OUT) wb]
puts -nonewline $writer [join $output \n]
close $writer

# summary
set gate_total 0.0
set diff_total 0.0
set inputs 0
set through_tiles 0
set sram_gates 0
set bare {}
set undriven {}
set diodes_only {}
dict for {name row} $rows {
  set gate_total [expr {$gate_total + [dict get $row gate]}]
  set diff_total [expr {$diff_total + [dict get $row diff]}]
  incr sram_gates [dict get $row sram_gates]
  if {[dict get $row tile_pins]} { incr through_tiles }
  if {[dict get $row gate] == 0 && [dict get $row diff] == 0} {
    lappend bare $name
  } elseif {[dict get $row direction] eq "INPUT"} {
    if {[dict get $row gate] == 0} { lappend diodes_only $name }
  } elseif {[dict get $row drivers] == 0} {
    lappend undriven $name
  }
  if {[dict get $row direction] eq "INPUT"} { incr inputs }
}
puts "VIEWS antenna pins [dict size $rows] (inputs $inputs), statements added $added"
puts [format "VIEWS antenna gate area %.4f um2, diffusion area %.4f um2 over all pins" $gate_total $diff_total]
puts "VIEWS antenna pins through tile pins $through_tiles, SRAM gates counted $sram_gates"
foreach name $bare {
  puts "VIEWS antenna pin $name ([dict get $rows $name direction]) reaches no gate and no diffusion"
}
foreach name $diodes_only {
  puts "VIEWS antenna input $name reaches diffusion but no gate"
}
foreach name $undriven {
  puts "VIEWS antenna output $name reaches no driver"
}
foreach ports [dict keys $merged] {
  puts "VIEWS antenna pins on one net: $ports"
}
puts "VIEWS antenna done"
