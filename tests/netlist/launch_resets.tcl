# The registers that launch into the other clock domain are reset
# synchronously. Every flop of the library has an asynchronous reset pin, so
# in the netlist such a register has RESET_B tied high, and any other net on
# that pin is an asynchronous clear.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set groups {
  request {^u_axi_slave\.req_(valid|tag|write|addr|wdata)\M}
  response {^u_cfg_bridge\.(rsp_valid|rsp_tag|rsp_error|rsp_rdata|cfg_busy)\M}
  core_in_reset {^u_cfg_bridge\.core_in_reset\M}
}

proc tied_high {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} {
      return 1
    }
  }
  return 0
}

set failed 0
dict for {group pattern} $groups {
  set found 0
  set clears {}
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    incr found
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || ![tied_high [$reset getNet]]} {
      lappend clears [$inst getName]
    }
  }
  if {$found == 0} {
    puts "RESETS FAIL $group: no register found"
    set failed 1
  } elseif {[llength $clears]} {
    puts "RESETS FAIL $group: [llength $clears] of $found flops have an asynchronous clear, first [lindex $clears 0]"
    set failed 1
  } else {
    puts "$group: $found flops, RESET_B tied high"
  }
}
puts [expr {$failed ? "RESETS FAIL" : "RESETS PASS"}]
