# deliberate design bug: the slave's request valid flop takes the AXI
# domain's asynchronous reset, as the other slave registers do
set database build/flow/top/results/ihp-sg13g2/edinara_djt/base/6_final.odb
read_db $database
set block [ord::get_db_block]
set target ""
set clear ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_axi_slave\.req_valid\M} $name] && [[$inst getMaster] isSequential]} {
    set target $inst
  } elseif {$clear eq "" && [regexp {^u_axi_slave\.} $name] && [[$inst getMaster] isSequential]} {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
      continue
    }
    set net [$reset getNet]
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} {
        set tied 1
      }
    }
    if {!$tied} {
      set clear $net
    }
  }
}
set pin [$target findITerm RESET_B]
$pin disconnect
$pin connect $clear
write_db $database
