set run $::env(PIN_TABLE_RUN)
set document $::env(PIN_TABLE_DOC)

read_db $::env(PIN_TABLE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc edge_of {box} {
  global die
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box xMin] == [$die xMin]} { return west }
  return inside
}

# signal pins, grouped by port, edge and layer
# Positions are pin centres along the edge: x on the north and south edges,
# y on the east and west edges.
set groups {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set base $name
  set index ""
  regexp {^(.+)\[(\d+)\]$} $name -> base index
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [edge_of $box]
      set along [expr {$edge in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
      set key [list $edge [[$box getTechLayer] getName] $base [$bterm getIoType]]
      dict lappend groups $key [list $index $along]
    }
  }
}

set rows {}
dict for {key members} $groups {
  lassign $key edge layer base direction
  set indices [lsearch -all -inline -not [lmap member $members {lindex $member 0}] {}]
  set positions [lsort -integer [lmap member $members {lindex $member 1}]]
  set name $base
  if {[llength $indices]} {
    set name "$base\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\]"
  }
  set order [lsearch {north east south west inside} $edge]
  lappend rows [list $order [lindex $positions 0] $edge $layer $name [string tolower $direction] \
    [llength $members] [microns [lindex $positions 0]] [microns [lindex $positions end]]]
}
set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]

set pins {}
lappend pins ".. list-table:: Signal pins of run $run"
lappend pins "   :header-rows: 1" "   :widths: 12 12 28 12 10 13 13" ""
lappend pins "   * - edge" "     - layer" "     - port" "     - direction" "     - pins" "     - first (um)" "     - last (um)"
foreach row $rows {
  lassign $row order position edge layer name direction count first last
  lappend pins "   * - $edge" "     - $layer" "     - ``$name``" "     - $direction" "     - $count" "     - $first" "     - $last"
}

# supply pins
# A strap is a pin shape longer than 10 um. The short shapes are where a
# strap or a column of the grid meets the die edge; the edge pins of a
# TopMetal2 strap repeat the strap's own ends.
set supply_rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set net [$bterm getName]
  set straps {}
  set ends {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      if {max($width, $height) > 10 * $dbu} {
        dict lappend straps $layer [list [$box yMin] [expr {min($width, $height)}] [$box xMin] [$box xMax]]
      } else {
        set edge [edge_of $box]
        set across [expr {$edge in {north south} ? $width : $height}]
        set start [expr {$edge in {north south} ? [$box xMin] : [$box yMin]}]
        dict lappend ends "$layer $edge" [list $start $across]
      }
    }
  }
  dict for {layer list} $straps {
    set list [lsort -integer -index 0 $list]
    set bottoms [lmap strap $list {lindex $strap 0}]
    set widths [lsort -unique [lmap strap $list {microns [lindex $strap 1]}]]
    set west [llength [lsearch -all -inline -integer -index 2 $list [$die xMin]]]
    set east [llength [lsearch -all -inline -integer -index 3 $list [$die xMax]]]
    set pitch [microns [expr {([lindex $bottoms end] - [lindex $bottoms 0]) / max(1, [llength $bottoms] - 1)}]]
    lappend supply_rows [list $net $layer "[llength $list] horizontal straps" [join $widths ", "] \
      "y [microns [lindex $bottoms 0]] to [microns [lindex $bottoms end]], pitch $pitch" \
      "$west reach west, $east reach east"]
  }
  foreach key [lsort [dict keys $ends]] {
    lassign $key layer edge
    set list [lsort -integer -index 0 [dict get $ends $key]]
    set starts [lmap end $list {lindex $end 0}]
    set widths [lsort -unique [lmap end $list {microns [lindex $end 1]}]]
    set axis [expr {$edge in {north south} ? "x" : "y"}]
    set pitch [microns [expr {([lindex $starts end] - [lindex $starts 0]) / max(1, [llength $starts] - 1)}]]
    lappend supply_rows [list $net $layer "[llength $list] pins on the edge" [join $widths ", "] \
      "$axis [microns [lindex $starts 0]] to [microns [lindex $starts end]], pitch $pitch" $edge]
  }
}

set supply {}
lappend supply ".. list-table:: Supply pins of run $run"
lappend supply "   :header-rows: 1" "   :widths: 8 12 22 10 28 20" ""
lappend supply "   * - net" "     - layer" "     - shapes" "     - width (um)" "     - lower or left edges (um)" "     - edges"
foreach row $supply_rows {
  lappend supply "   * - [lindex $row 0]"
  foreach field [lrange $row 1 end] { lappend supply "     - $field" }
}

# tables into the document, between their markers
proc replace_block {lines name table} {
  set begin [lsearch -exact $lines ".. $name table: written by flow/top/pin_table.tcl from the routed database"]
  set end [lsearch -exact $lines ".. end of $name table"]
  if {$begin < 0 || $end < $begin} { error "no $name table markers in the document" }
  return [concat [lrange $lines 0 $begin] [list ""] $table [list ""] [lrange $lines $end end]]
}
set reader [open $document]
set lines [split [read $reader] \n]
close $reader
set lines [replace_block $lines pin $pins]
set lines [replace_block $lines supply $supply]
set writer [open $document w]
puts -nonewline $writer [join $lines \n]
close $writer
puts "PIN TABLE [llength $rows] signal groups, [llength $supply_rows] supply rows written to $document"
