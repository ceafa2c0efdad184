set check $::env(VIEW_CHECK)
set views $::env(VIEW_DIR)
set work $views/work
set design edinara_djt
set misses 0

proc judge {passed text} {
  if {$passed} {
    puts "VIEWS CHECK PASS $text"
  } else {
    puts "VIEWS CHECK FAIL $text"
    incr ::misses
  }
}

# the routed block's pins, outline and obstructions as the abstract step found them
set routed {}
set routed_types {}
set reader [open $work/pins.tsv]
foreach line [split [string trim [read $reader]] \n] {
  lassign [split $line \t] name type layer x0 y0 x1 y1
  dict set routed_types $name $type
  dict lappend routed $name [list $layer $x0 $y0 $x1 $y1]
}
close $reader
set reader [open $work/outline.tsv]
set keepout {}
foreach line [split [string trim [read $reader]] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    die { lassign [lrange $fields 1 end] die_x0 die_y0 die_x1 die_y1 }
    obstruction {
      lassign [lrange $fields 2 end] x0 y0 x1 y1
      if {$x1 == $die_x1 && $y1 == $die_y1} {
        dict set keepout [lindex $fields 1] [list $x0 $y0 $x1 $y1]
      }
    }
    instances { set instances [lindex $fields 1] }
  }
}
close $reader

# cells, macros and the block's abstract, as the chip reads them
read_lef $::env(VIEW_TECH_LEF)
foreach lef $::env(VIEW_CELL_LEFS) {
  read_lef $lef
}
if {$check eq "abstract"} {
  read_lef $views/$design.lef
}
set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster $design]
  if {$found ne "NULL"} { set master $found }
}

proc edge_of {box} {
  global die_x0 die_y0 die_x1 die_y1
  lassign $box layer x0 y0 x1 y1
  set edges {}
  if {$y1 == $die_y1} { lappend edges north }
  if {$y0 == $die_y0} { lappend edges south }
  if {$x1 == $die_x1} { lappend edges east }
  if {$x0 == $die_x0} { lappend edges west }
  return $edges
}

proc abstract_checks {} {
  global master routed routed_types keepout die_x0 die_y0 die_x1 die_y1
  judge [expr {$master ne ""}] "the abstract holds the macro edinara_djt"
  if {$master eq ""} return
  judge [expr {[$master getWidth] == $die_x1 - $die_x0 && [$master getHeight] == $die_y1 - $die_y0}] \
    "abstract size [$master getWidth] x [$master getHeight] dbu is the die's"
  judge [expr {[$master getType] eq "BLOCK"}] "abstract class [$master getType]"

  # pins: the routed pins' layers and shapes, each signal pin on an edge
  set abstract {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set abstract [$mterm getName] [list [$mterm getSigType] $boxes]
  }
  judge [expr {[dict size $abstract] == [dict size $routed]}] \
    "abstract pins [dict size $abstract], routed block pins [dict size $routed]"
  set unlike {}
  set inside {}
  set counts {}
  dict for {name entry} $abstract {
    lassign $entry type boxes
    if {![dict exists $routed $name] || [lsort $boxes] ne [lsort [dict get $routed $name]]
        || $type ne [dict get $routed_types $name]} {
      lappend unlike $name
    }
    if {$type in {POWER GROUND}} continue
    foreach box $boxes {
      set edges [edge_of $box]
      if {[llength $edges] != 1} {
        lappend inside $name
      } else {
        dict incr counts "$edges [lindex $box 0]"
      }
    }
  }
  judge [expr {![llength $unlike]}] "pins whose layer, shape or use differ from the routed block: [llength $unlike] [lrange $unlike 0 4]"
  judge [expr {![llength $inside]}] "signal pins off the die edge or on a corner: [llength $inside] [lrange $inside 0 4]"
  dict for {place count} [lsort -stride 2 -index 0 $counts] {
    puts "VIEWS CHECK INFO signal pins on $place: $count"
  }

  # supply pins on the top grid
  foreach net {VDD VSS} type {POWER GROUND} {
    set layers {}
    if {[dict exists $abstract $net]} {
      lassign [dict get $abstract $net] held boxes
      foreach box $boxes { dict incr layers [lindex $box 0] }
    } else {
      set held missing
    }
    judge [expr {$held eq $type && [dict exists $layers TopMetal2]}] "supply pin $net $held, shapes by layer: $layers"
  }

  # obstructions by layer, each over the keep-out
  judge [expr {[dict size $keepout] > 0}] "the routed block holds the keep-out on [dict size $keepout] layers"
  dict for {layer box} $keepout {
    lassign $box x0 y0 x1 y1
    set over 0
    foreach obstruction [$master getObstructions] {
      if {[[$obstruction getTechLayer] getName] eq $layer && [$obstruction xMin] <= $x0 && [$obstruction yMin] <= $y0
          && [$obstruction xMax] >= $x1 && [$obstruction yMax] >= $y1} {
        set over 1
      }
    }
    judge $over "keep-out obstructed on $layer"
  }
}

proc netlist_checks {} {
  global views design master
  foreach library $::env(VIEW_LIBS_SLOW) {
    read_liberty $library
  }
  read_verilog $views/$design.v
  link_design $design
  set block [ord::get_db_block]
  set ports [lmap bterm [$block getBTerms] {$bterm getName}]
  set pins [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    $mterm getName
  }]
  judge [expr {[lsort $ports] eq [lsort $pins]}] \
    "netlist ports [llength $ports], abstract signal pins [llength $pins], the same names"
  puts "VIEWS CHECK INFO netlist instances [llength [$block getInsts]]"

  # the mode's constraints on the linked netlist
  set mode $::env(VIEW_MODE)
  read_sdc $views/${design}_$mode.sdc
  set periods [dict get {func {clk 8.316 axi_clk 16.632} shift {clk 40.0 axi_clk 40.0}} $mode]
  dict for {clock period} $periods {
    set found [get_clocks -quiet $clock]
    judge [expr {$found ne "" && abs([get_property $found period] - $period) < 1e-6}] "$mode clock $clock of $period ns"
  }
  set expected [dict get {func 0 shift 1} $mode]
  foreach port {test_mode scan_en} {
    set value [sta::pin_sim_logic_value [sta::find_pin $port]]
    judge [expr {$value eq $expected}] "$mode case analysis $port = $value"
  }
  check_setup -verbose > $::work/check_setup_$mode.rpt
  set reader [open $::work/check_setup_$mode.rpt]
  foreach line [split [string trim [read $reader]] \n] {
    if {$line ne ""} { puts "VIEWS CHECK INFO $mode check_setup: [string trim [regsub {^Warning: } $line {}]]" }
  }
  close $reader
}

# the netlist with supply pins
# OpenROAD's reader drops supply connections, so the netlist is read as text
# against the masters' pins. The driver also elaborates it in Yosys.
proc supply_checks {} {
  global views design work instances
  set reader [open $views/${design}_pwr.v]
  set text [read $reader]
  close $reader
  set masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach cell [$library getMasters] {
      dict set masters [$cell getName] [lmap mterm [$cell getMTerms] {list [$mterm getName] [$mterm getSigType]}]
    }
  }

  set count 0
  set unknown {}
  set loose {}
  set wrong {}
  foreach statement [split $text \;] {
    set statement [string trim $statement]
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name body]} continue
    if {$cell in {module input output inout wire assign}} continue
    incr count
    if {![dict exists $masters $cell]} {
      lappend unknown $cell
      continue
    }
    set connected {}
    foreach {match port net} [regexp -all -inline {\.\s*(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*([^()]*?)\s*\)} $body] {
      dict set connected [string trimleft $port \\] $net
    }
    foreach pin [dict get $masters $cell] {
      lassign $pin pin_name type
      if {$type ni {POWER GROUND}} continue
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {![dict exists $connected $pin_name]} {
        lappend loose "$name/$pin_name"
      } elseif {[dict get $connected $pin_name] ne $expected} {
        lappend wrong "$name/$pin_name"
      }
    }
  }
  judge [expr {$count == $instances}] "supply netlist instances $count, routed block $instances"
  judge [expr {![llength $unknown]}] "supply netlist cells without a LEF master: [llength $unknown] [lrange [lsort -unique $unknown] 0 4]"
  judge [expr {![llength $loose]}] "supply pins left open: [llength $loose] [lrange $loose 0 4]"
  judge [expr {![llength $wrong]}] "supply pins on the other rail: [llength $wrong] [lrange $wrong 0 4]"
  judge [regexp {\minout\s+VDD\s*;} $text] "supply netlist port VDD"
  judge [regexp {\minout\s+VSS\s*;} $text] "supply netlist port VSS"

  # blackbox modules of every master, supply pins included, for Yosys
  set writer [open $work/masters.v w]
  dict for {cell pins} $masters {
    set buses {}
    foreach pin $pins {
      set pin_name [lindex $pin 0]
      if {[regexp {^(.+)\[(\d+)\]$} $pin_name -> base index]} {
        dict lappend buses $base $index
      } else {
        dict set buses $pin_name {}
      }
    }
    set names {}
    set declarations {}
    dict for {base indices} $buses {
      set name [expr {[regexp {^[A-Za-z_][\w$]*$} $base] ? $base : "\\$base "}]
      lappend names $name
      if {[llength $indices]} {
        lappend declarations "  inout \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $name;"
      } else {
        lappend declarations "  inout $name;"
      }
    }
    puts $writer "(* blackbox *) module $cell ([join $names {, }]);"
    puts $writer [join $declarations \n]
    puts $writer "endmodule"
  }
  close $writer
}

if {$check eq "abstract"} {
  abstract_checks
  if {$master ne ""} { netlist_checks }
} else {
  supply_checks
}
puts "VIEWS CHECK $check done, $misses misses"
