# sites of the input pins' antenna diodes
# One diode for each input pin but clk, in the row next to the pin: under
# a north pin (the north pins' pitch is the diode's width), or beside a
# west or east pin in the row that holds its centre, side by side where a
# row holds several. Returns {pin x y orientation} in pin name order.
proc input_diode_sites {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]

  set rows [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    dict set rows $row_y [$row getOrient]
  }
  set row_ys [lsort -integer [dict keys $rows]]

  set sites {}
  set used [dict create]
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk"} {
      continue
    }
    set box [$bterm getBBox]
    if {[$box yMax] >= [$die yMax]} {
      set x [expr {[$core xMin] + (([$box xCenter] - $site_width - [$core xMin]) / $site_width) * $site_width}]
      set y [lindex $row_ys end]
    } else {
      set y [lindex $row_ys 0]
      foreach row_y $row_ys {
        if {$row_y <= [$box yCenter]} {
          set y $row_y
        }
      }
      set side [expr {[$box xMin] <= [$die xMin] ? "west" : "east"}]
      dict incr used "$side $y"
      set slot [expr {[dict get $used "$side $y"] - 1}]
      if {$side eq "west"} {
        set x [expr {[$core xMin] + $slot * $width}]
      } else {
        set x [expr {[$core xMax] - ($slot + 1) * $width}]
      }
    }
    lappend sites [list [$bterm getName] $x $y [dict get $rows $y]]
  }
  return $sites
}
