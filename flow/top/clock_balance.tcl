# The tree builder leaves a few leaf buffers well ahead of or behind the
# rest. Those more than the window ahead of the mean register get delay
# buffers, and those more than the window behind are moved up to an earlier
# branch nearby where move_late is set, unless a clock gate lies between
# them and the tree or they lead a subtree of their own. A window under
# 0.2 ns moved so many leaves that the skew grew. The feeders are judged
# against their lead.
set leaves [dict create]
foreach pin $clk_registers {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  dict lappend leaves [file dirname [get_full_name $driver]] $pin
}
set register_mean [mean_insertion $balance_registers clk slow]
set branches [tree_branches $clk_net]
set delayed 0
set moved 0
dict for {leaf pins} $leaves {
  set inst [$block findInst $leaf]
  if {$inst eq "NULL" || [$inst findITerm A] eq "NULL"} {
    continue
  }
  set input [$inst findITerm A]
  set lag [expr {[mean_insertion $pins clk slow] - $register_mean}]
  if {[string match feeder_* $leaf]} {
    set lag [expr {$lag + $feeder_lead}]
  }
  if {$lag < -$window} {
    delay_loads [list $input] "skew_delay_${pass}_[incr delayed]" [expr {-$early_target - $lag}] [lindex $pins 0] clk
  } elseif {$lag > $window && $move_late && ![string match south_* $leaf] && ![string match feeder_* $leaf] &&
            [on_tree $input $tree_net]} {
    set target [expr {[insertion [get_pins $leaf/A] clk slow] - $lag + $late_target}]
    lassign [$inst getLocation] x y
    set best [nearest_branch $branches $target $x $y [list [$input getNet] [[$inst findITerm X] getNet]]]
    if {$best eq ""} {
      continue
    }
    $input disconnect
    $input connect [$best getNet]
    estimate_parasitics -placement
    incr moved
  }
}
puts "skew, pass $pass: $delayed leaf buffers delayed, $moved moved up the tree"

# Srams join the register tree where it is 0.5 ns ahead of their own
# registers (the read registers and those that write them). A second
# choice corrects for the wire to the sram.
set branches [tree_branches $clk_net]
foreach sram $srams {
  set name [$sram getName]
  set pin [$sram findITerm A_CLK]
  if {[$pin getNet] eq "NULL"} {
    $pin connect $tree_net
  }
  set own [sram_registers $sram]
  if {![llength $own]} {
    error "no registers found on the paths of $name"
  }
  set box [$pin getBBox]
  set target [expr {[mean_insertion $own clk slow] - 0.5}]
  for {set choice 1} {$choice <= 4} {incr choice} {
    set best [nearest_branch $branches $target [$box xCenter] [$box yCenter] {}]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect [$best getNet]
    dict unset ::correction $name/A_CLK
    if {[dict exists $::correction [iterm_name $best]]} {
      dict set ::correction $name/A_CLK [dict get $::correction [iterm_name $best]]
    }
    estimate_parasitics -placement
    set offset [expr {[mean_insertion $own clk slow] - [insertion [get_pins $name/A_CLK] clk slow]}]
    if {abs($offset - 0.5) < 0.06} {
      break
    }
    set target [expr {$target + $offset - 0.5}]
  }
  foreach scene $scenes {
    set offset [expr {[mean_insertion $own clk $scene] - [insertion [get_pins $name/A_CLK] clk $scene]}]
    puts [format "%s clock on %s, %.3f ns ahead of its %d registers at %s" \
      $name [[$best getNet] getName] $offset [llength $own] $scene]
  }
}

# Tile pins balanced with the registers: each tile's registers see the
# clock at its pin plus the tile's own insertion. A delay on one side
# changes the load on the clk port that both sides share, so the balance
# is measured again after each round.
for {set round 1} {$round <= 3} {incr round} {
  set register_mean [mean_insertion $balance_registers clk slow]
  set pin_mean [mean_insertion $tile_clock_pins clk slow]
  set difference [expr {$register_mean - [dict get $tile_delay slow] - $pin_mean}]
  puts [format "slow: clk registers %.3f ns, tile pins %.3f ns and %.3f ns inside" \
    $register_mean $pin_mean [dict get $tile_delay slow]]
  if {abs($difference) < 0.05} {
    break
  }
  if {$difference > 0} {
    set root [[$block findInst tile_trunk_1] findITerm A]
    lassign [delay_loads [list $root] tile_delay_${pass}_$round $difference [lindex $tile_clock_pins 0] clk] count reached
    puts [format "tile trunk delayed by %.3f ns (%d cells) for %.3f ns" $reached $count $difference]
  } else {
    lassign [delay_loads $clk_roots clk_delay_${pass}_$round [expr {-$difference}] $reference clk] count reached
    puts [format "clk registers delayed by %.3f ns (%d cells) for %.3f ns" $reached $count [expr {-$difference}]]
  }
}

# axi_clk to the insertion of clk
set difference [expr {[mean_insertion $clk_registers clk slow] - [mean_insertion $axi_registers axi_clk slow]}]
if {$difference > 0} {
  lassign [delay_loads $axi_roots axi_delay_$pass $difference $axi_reference axi_clk] count reached
  puts [format "axi_clk registers delayed by %.3f ns (%d cells) for %.3f ns" $reached $count $difference]
}

