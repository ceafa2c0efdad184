set design edinara_djt
set table $::env(VIEW_ANTENNA_TABLE)
set abstract $::env(VIEW_LEF_CHECK)

# the table as written with the abstract
set columns {pin direction gate_area_um2 diff_area_um2 gates drivers_diodes
  tile_gate_area_um2 tile_diff_area_um2 tile_gates tile_drivers_diodes tile_pins}
set reader [open $table]
set lines [split [string trimright [read $reader] \n] \n]
close $reader
if {[lindex $lines 0] ne [join $columns \t]} {
  error "$table does not start with the header [join $columns { }]"
}
set expected {}
foreach line [lrange $lines 1 end] {
  set fields [split $line \t]
  lassign $fields name direction gate diff
  if {[llength $fields] != [llength $columns] || ![string is double -strict $gate]
      || ![string is double -strict $diff] || [dict exists $expected $name]} {
    error "unparsed line in $table: $line"
  }
  dict set expected $name [list $direction $gate $diff]
}
if {![dict size $expected]} {
  error "$table has no pins"
}

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $abstract
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$abstract holds no macro $design"
}

# figures as OpenROAD holds them
# The Tcl API cannot hand back a pin's antenna areas (getGateArea and
# getDiffArea fill a C++ vector), so the library is written out with
# OpenROAD's own LEF writer and the figures are read from that text.
set path [file dirname $table]/antenna_check_[file rootname [file tail $abstract]].lef
odb::write_macro_lef [$master getLib] $path
set reader [open $path]
set lines [split [read $reader] \n]
close $reader
file delete $path
set held {}
set macro ""
set pin ""
set oxide OXIDE1
foreach line $lines {
  if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
  if {$macro ne $design} continue
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set oxide OXIDE1
    continue
  }
  if {[regexp {^\s*ANTENNAMODEL\s+(\S+)} $line -> oxide]} continue
  if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind value]} {
    if {$kind eq "GATE" && $oxide ne "OXIDE1"} { set kind "GATE $oxide" }
    dict lappend held $pin [list $kind $value]
  }
}

# comparison
# The abstract prints each figure to six significant digits, so a figure
# may differ from the table by half a unit in the sixth digit.
proc tolerance {value} {
  if {$value == 0} { return 1e-12 }
  return [expr {0.5 * pow(10, floor(log10(abs($value))) - 5) * (1 + 1e-9) + 1e-12}]
}

set signals {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  dict set signals [$mterm getName] [$mterm getIoType]
}
set failing 0
set names [lsort -unique [concat [dict keys $expected] [dict keys $signals] [dict keys $held]]]
foreach name [lsort -dictionary $names] {
  set faults {}
  if {![dict exists $signals $name] && ![dict exists $expected $name]} {
    lappend faults "antenna figures on a pin that is no signal pin"
  } elseif {![dict exists $signals $name]} {
    lappend faults "no signal pin in the abstract"
  } elseif {![dict exists $expected $name]} {
    lappend faults "no row in the table"
  } else {
    lassign [dict get $expected $name] direction gate diff
    if {[dict get $signals $name] ne $direction} {
      lappend faults "direction [dict get $signals $name] in the abstract, $direction in the table"
    }
    set entries {}
    if {[dict exists $held $name]} { set entries [dict get $held $name] }
    foreach kind {GATE DIFF} statement {ANTENNAGATEAREA ANTENNADIFFAREA} value [list $gate $diff] {
      set found [lmap entry $entries {
        if {[lindex $entry 0] ne $kind} continue
        lindex $entry 1
      }]
      if {[llength $found] > 1} {
        lappend faults "$statement given [llength $found] times"
      } elseif {![llength $found] && $value != 0} {
        lappend faults "no $statement, the table has $value"
      } elseif {[llength $found] && abs([lindex $found 0] - $value) > [tolerance $value]} {
        lappend faults "$statement [lindex $found 0], the table has $value"
      }
    }
    foreach entry $entries {
      if {[lindex $entry 0] ni {GATE DIFF}} {
        lappend faults "gate area [lindex $entry 1] under [lindex $entry 0 1], not the default model"
      }
    }
  }
  if {[llength $faults]} {
    puts "VIEWS CHECK FAIL antenna pin $name: [join $faults {; }]"
    incr failing
  }
}

set total [dict size $expected]
if {$failing} {
  puts "VIEWS CHECK FAIL antenna $failing of $total pins differ from the table"
} else {
  puts "VIEWS CHECK PASS antenna $total pins"
}
puts "VIEWS CHECK antenna done"
