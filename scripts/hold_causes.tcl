# hold cells of a routed database by cause, from the ends of the buffer
# chain that each sits in; usage: ODB=FILE openroad -exit -no_init scripts/hold_causes.tcl

set db [odb::dbDatabase_create]
odb::read_db $db $::env(ODB)
set block [[$db getChip] getBlock]
proc is_chain {inst} {
  set m [[$inst getMaster] getName]
  return [expr {[regexp {^hold[0-9]+$} [$inst getName]] || [string match sg13g2_buf_* $m] || [string match sg13g2_dlygate* $m]}]
}
proc source_of {inst} {
  while {1} {
    set a [$inst findITerm A]
    if {$a eq "NULL"} { return "cell:[$inst getName]" }
    set net [$a getNet]
    if {[llength [$net getBTerms]]} { return "port:[[lindex [$net getBTerms] 0] getName]" }
    set drv [$net getFirstOutput]
    if {$drv eq "NULL"} { return "none" }
    set d [$drv getInst]
    if {![is_chain $d]} { return "[[$d getMaster] getName]:[$d getName]" }
    set inst $d
  }
}
proc sinks_of {inst} {
  set found {}
  set queue [list $inst]
  while {[llength $queue]} {
    set i [lindex $queue 0]; set queue [lrange $queue 1 end]
    set x [$i findITerm X]
    if {$x eq "NULL" || [$x getNet] eq "NULL"} continue
    set net [$x getNet]
    foreach b [$net getBTerms] { lappend found "port:[$b getName]" }
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} continue
      set l [$it getInst]
      if {[is_chain $l]} { lappend queue $l } else { lappend found "[[$l getMaster] getName]:[$l getName]" }
    }
  }
  return $found
}
set counts [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set src [source_of $inst]
  set sinks [sinks_of $inst]
  if {[string match port:cell_* $src]} { set cause "cell inputs" } \
  elseif {[string match djt_tile:* $src] || [lsearch -glob $sinks djt_tile:*] >= 0} { set cause "tile pins" } \
  elseif {[string match RM_IHPSG13*:* $src] || [lsearch -glob $sinks RM_IHPSG13*:*] >= 0} { set cause "sram paths" } \
  elseif {[string match port:* $src]} { set cause "other inputs" } \
  else { set cause "register to register" }
  dict incr counts $cause
}
foreach cause {"cell inputs" "other inputs" "register to register" "sram paths" "tile pins"} {
  puts [format "%-22s %6d" $cause [expr {[dict exists $counts $cause] ? [dict get $counts $cause] : 0}]]
}
