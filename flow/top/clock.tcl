source [file join $::env(TOP_FLOW_DIR) plan.tcl]

set scenes {slow fast}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock insertion in ns at a pin: the rising edge's arrival midway between
# early and late, less the same at the clock's port. The arrivals are
# brought up to date first, since the tree changes between the queries.
proc midway_arrival {pin scene} {
  sta::worst_slack -max
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $scene} {
        lappend times [expr {[$path arrival] * 1e9}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# With a routed correction measured for the pin, the slow corner's figure
# carries it.
set ::correction [dict create]
proc insertion {pin port scene} {
  set time [expr {[midway_arrival $pin $scene] - [midway_arrival [sta::get_port_pin [get_ports $port]] $scene]}]
  if {$scene eq "slow" && [dict exists $::correction [get_full_name $pin]]} {
    set time [expr {$time + [dict get $::correction [get_full_name $pin]]}]
  }
  return $time
}

proc mean_insertion {pins port scene} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [insertion $pin $port $scene]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc spread {pins port scene} {
  set values [lmap pin $pins {insertion $pin $port $scene}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# A sram's own registers, as flat timing counts them: those that launch
# its write paths and those that capture its read data. Its clock pin must
# be on the tree for the paths to exist.
proc sram_registers {sram} {
  set name [$sram getName]
  set found {}
  foreach path [find_timing_paths -path_delay max -to [get_cells $name] -group_path_count 100000 \
      -endpoint_path_count 10 -unique_paths_to_endpoint] {
    dict set found [get_full_name [[get_property $path startpoint] instance]] 1
  }
  foreach path [find_timing_paths -path_delay max -from [get_cells $name] -group_path_count 100000 \
      -endpoint_path_count 1] {
    dict set found [get_full_name [[get_property $path endpoint] instance]] 1
  }
  set pins {}
  foreach inst [dict keys $found] {
    if {![string match u_tile* $inst] && ![string match u_sram* $inst]} {
      lappend pins [get_pins "$inst/CLK"]
    }
  }
  return $pins
}

# the tile's own insertion at a corner, midway between the shortest and the
# longest clock tree path of its timing view
proc tile_insertion {corner} {
  set view [lsearch -inline [set ::env([string toupper $corner]_LIB_FILES)] */djt_tile_$corner.lib]
  set reader [open $view]
  set text [read $reader]
  close $reader
  set start [string first {pin("clk")} $text]
  set text [string range $text $start [string first {pin(} $text [expr {$start + 1}]]]
  regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"} $text -> shortest
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"} $text -> longest
  return [expr {($shortest + $longest) / 2}]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc add_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# a buffer on net, placed at x y (dbu), driving a new net
proc clock_buffer {net name x y {master sg13g2_buf_16}} {
  set buffer [add_cell $master $name $x $y]
  [$buffer findITerm A] connect $net
  set output [add_net "${name}_clk"]
  [$buffer findITerm X] connect $output
  return $output
}

# buffers every step dbu along a straight line from one point to another;
# returns the net at the far end
proc repeaters {net name from to step} {
  lassign $from x0 y0
  lassign $to x1 y1
  set count [expr {max(1, int(ceil(hypot($x1 - $x0, $y1 - $y0) / $step)))}]
  for {set i 1} {$i <= $count} {incr i} {
    set net [clock_buffer $net "${name}_$i" \
      [expr {$x0 + ($x1 - $x0) * $i / double($count)}] [expr {$y0 + ($y1 - $y0) * $i / double($count)}]]
  }
  return $net
}

# Delay cells ahead of some loads until the clock at a reference pin is
# later by the given delay at the slow corner, to within half a step:
# delay gates while more than 0.6 ns remains, then buffers. Returns the
# number of cells and the delay reached.
proc delay_loads {iterms name delay reference port} {
  set net [[lindex $iterms 0] getNet]
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  set start [insertion $reference $port slow]
  set reached 0.0
  set step 0.0
  set count 0
  while {$delay - $reached > max(0.02, $step / 2)} {
    incr count
    set master [expr {$delay - $reached > 0.6 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
    set pad [add_cell $master "${name}_$count" $x $y]
    set output [add_net "${name}_${count}_clk"]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $output
    set net $output
    estimate_parasitics -placement
    set before $reached
    set reached [expr {[insertion $reference $port slow] - $start}]
    set step [expr {$reached - $before}]
  }
  return [list $count $reached]
}

# outputs of the buffers in the register tree, the tile trunk left out
proc tree_branches {root} {
  set branches {}
  set queue [lmap iterm [$root getITerms] {[$iterm getInst] findITerm X}]
  while {[llength $queue]} {
    set output [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [string match tile_* [[$output getInst] getName]]} {
      continue
    }
    lappend branches $output
    foreach iterm [[$output getNet] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
        lappend queue [$load findITerm X]
      }
    }
  }
  return $branches
}

# the branch nearest a point whose clock is within 0.05 ns of the target,
# or else the one closest in time; branches with eight loads are full
proc nearest_branch {branches target x y skip} {
  set best ""
  foreach branch $branches {
    if {[llength [[$branch getNet] getITerms]] > 8 || [$branch getNet] in $skip} {
      continue
    }
    lassign [[$branch getInst] getLocation] bx by
    set error [expr {abs([insertion [get_pins [iterm_name $branch]] clk slow] - $target)}]
    set score [list [expr {$error <= 0.05 ? 0.0 : $error}] [expr {abs($bx - $x) + abs($by - $y)}]]
    if {$best eq "" || [lindex $score 0] < [lindex $best_score 0] ||
        ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] < [lindex $best_score 1])} {
      set best $branch
      set best_score $score
    }
  }
  return $best
}

proc port_location {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  return [list [$box xCenter] [expr {min([$box yCenter], [$core yMax] - 10000)}]]
}

# The tree builder can leave the root of a small gated branch with more
# than eight loads, over the library's fanout limit. Such a buffer gets a
# twin beside it, on the same input, that takes the half of the loads
# farther east.
foreach net [$block getNets] {
  if {[$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if {[$net getSigType] ne "CLOCK" && ![string match clkbuf* [$driver getName]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= 8 || [$driver findITerm A] eq "NULL"} {
    continue
  }
  lassign [$driver getLocation] x y
  set twin_net [clock_buffer [[$driver findITerm A] getNet] "[$driver getName]_twin" $x $y [[$driver getMaster] getName]]
  set loads [lsort -command {apply {{a b} {expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $loads]
  foreach iterm [lrange $loads [expr {[llength $loads] / 2}] end] {
    $iterm disconnect
    $iterm connect $twin_net
  }
  puts "[$driver getName]: [llength $loads] loads shared with a twin"
}
estimate_parasitics -placement

# register trees from the tree builder
set clk_net [[$block findBTerm clk] getNet]
set clk_roots [$clk_net getITerms]
set axi_net [[$block findBTerm axi_clk] getNet]
set axi_roots [$axi_net getITerms]
set clk_registers {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  if {![string match u_tile* [get_full_name $pin]] && ![string match u_sram* [get_full_name $pin]]} {
    lappend clk_registers $pin
  }
}
set axi_registers [all_registers -clock axi_clk -clock_pins -edge_triggered]
set reference [lindex $clk_registers 0]

# the tree builder's root buffer; srams hang on its net until balanced
set tree_net ""
foreach iterm $clk_roots {
  if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
    set tree_net [[[$iterm getInst] findITerm X] getNet]
  }
}
if {$tree_net eq ""} {
  error "no buffer at the root of the clk register tree"
}
set axi_reference [lindex $axi_registers 0]
foreach scene $scenes {
  puts [format "clk registers at %s: mean insertion %.3f ns" $scene [mean_insertion $clk_registers clk $scene]]
}

# Tile trunk: down the middle channel from the clk port to the south
# channel, then out to a hub above the middle tile of each half. Each hub
# drives the pins of its three tiles through a buffer each.
set tile_pins {}
foreach tile $tiles {
  set iterm [$tile findITerm clk]
  lappend tile_pins [list [[$iterm getBBox] xCenter] [[$iterm getBBox] yMax] $iterm]
}
set tile_pins [lsort -integer -index 0 $tile_pins]
set tile_clock_pins [lmap pin $tile_pins {get_pins "[[[lindex $pin 2] getInst] getName]/clk"}]
set trunk_y [expr {[lindex $tile_pins 0 1] + round(40 * $dbu)}]
set centre_x [expr {([lindex $tile_pins 0 0] + [lindex $tile_pins end 0]) / 2}]
set step [expr {round(400 * $dbu)}]
set trunk [repeaters $clk_net tile_trunk [port_location clk] [list $centre_x $trunk_y] $step]
foreach first {0 3} side {west east} {
  set half [lrange $tile_pins $first [expr {$first + 2}]]
  set hub_x [lindex $half 1 0]
  set hub [repeaters $trunk tile_${side} [list $centre_x $trunk_y] [list $hub_x $trunk_y] $step]
  foreach pin $half {
    set iterm [lindex $pin 2]
    $iterm connect [clock_buffer $hub "tile_leaf_[[$iterm getInst] getName]" $hub_x $trunk_y]
  }
  estimate_parasitics -placement

  # The middle tile's buffer is moved away from its pin until its wire
  # delays it as much as the outer tiles' wires delay theirs, which holds
  # at both corners, unlike a delay cell.
  set middle [$block findInst "tile_leaf_[[[lindex $half 1 2] getInst] getName]"]
  set outer [lmap k [list $first [expr {$first + 2}]] {lindex $tile_clock_pins $k}]
  set centre_pin [lindex $tile_clock_pins [expr {$first + 1}]]
  set near $hub_x
  set far [lindex $half [expr {$side eq "west" ? 0 : 2}] 0]
  for {set i 0} {$i < 10} {incr i} {
    set x [expr {($near + $far) / 2}]
    $middle setLocation $x $trunk_y
    estimate_parasitics -placement
    set lag [expr {[insertion $centre_pin clk slow] - [mean_insertion $outer clk slow]}]
    if {$lag < 0} {
      set near $x
    } else {
      set far $x
    }
  }
  puts [format "%s hub: middle buffer %.1f um from its pin, %.3f ns from the outer tiles" \
    $side [expr {abs($x - $hub_x) / double($dbu)}] $lag]
}

# Subtrees of their own for two groups of registers.
#
# The record gather, the sector tree and the trigger word registers sit in
# the south channel and the pin channel above it, below branches that the
# tree builder fed across the lower sram pair. Routed, those wires detour round the macros, and their
# registers came out 0.3 to 0.6 ns behind the mean (run top-signoff-8).
#
# The feeder registers capture the cell inputs, whose hold counts from the
# mean clock arrival with a minimum input delay of 0 ns. Clocked with the
# rest, they took about 1,650 hold cells (run top-signoff-8). Their subtree
# is clocked feeder_lead ahead of the mean, within the skew budget.
#
# Each subtree has a trunk from the register tree's top net, a binary tree
# along its strip whose every level halves the span, so that all paths have
# the same length, and leaf buffers over groups of eight registers taken in
# order along the strip. Each level runs 12 um from the next, so that their
# wires don't share one row of routing cells.
proc on_tree {iterm top} {
  set net [$iterm getNet]
  while {$net ne "NULL" && $net ne $top} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$net eq $top}]
}

proc subtree {name iterms top y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set iterms [lsort -command {apply {{a b} {expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $iterms]
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set centre [expr {($west + $east) / 2}]
  set old_drivers [lmap iterm $iterms {[[$iterm getNet] getFirstOutput] getInst}]

  lassign [[[$top getFirstOutput] getInst] getLocation] root_x root_y
  set trunk [repeaters $top ${name}_trunk [list $root_x $root_y] [list $centre $y] [expr {round(300 * $dbu)}]]
  set groups [expr {int(ceil([llength $iterms] / 8.0))}]
  set levels [expr {max(1, int(ceil(log($groups / 6.0) / log(2))))}]
  set nodes [list [list $trunk $centre [expr {$east - $west}]]]
  for {set level 1} {$level <= $levels} {incr level} {
    set next {}
    foreach node $nodes {
      lassign $node net x span
      foreach side {-1 1} {
        set child_x [expr {$x + $side * $span / 4.0}]
        set child_y [expr {$y + round(($level - ($levels + 1) / 2.0) * 12 * $dbu)}]
        lappend next [list [clock_buffer $net "${name}_${level}_[llength $next]" $child_x $child_y] $child_x [expr {$span / 2.0}]]
      }
    }
    set nodes $next
  }

  # leaves over groups of eight, each on the nearest node with room
  set leaves 0
  for {set first 0} {$first < [llength $iterms]} {incr first 8} {
    set group [lrange $iterms $first [expr {$first + 7}]]
    set gx [lmap iterm $group {lindex [[$iterm getInst] getLocation] 0}]
    set gy [lmap iterm $group {lindex [[$iterm getInst] getLocation] 1}]
    set x [expr {[tcl::mathop::+ {*}$gx] / [llength $gx]}]
    set best ""
    foreach node $nodes {
      set net [lindex $node 0]
      if {[llength [$net getITerms]] > 8} {
        continue
      }
      set distance [expr {abs([lindex $node 1] - $x)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "$name subtree: no node with room for a leaf"
    }
    set leaf_net [clock_buffer $best "${name}_leaf_[incr leaves]" $x [expr {[tcl::mathop::+ {*}$gy] / [llength $gy]}]]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $leaf_net
    }
  }

  # buffers left without loads go, and then their drivers
  set queue $old_drivers
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$block findInst [$inst getName]] eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    if {$input ne "NULL" && [$input getFirstOutput] ne "NULL"} {
      lappend queue [[$input getFirstOutput] getInst]
    }
  }
  return [list $leaves $levels]
}

set south_limit [expr {round($pair_y0 * $dbu)}]
set feeder_limit [expr {round($feeder_y * $dbu)}]
set south_pins {}
set south_iterms {}
set feeder_pins {}
set feeder_iterms {}
foreach pin $clk_registers {
  set iterm [sta::sta_to_db_pin $pin]
  set y [lindex [[$iterm getInst] getLocation] 1]
  if {($y >= $south_limit && $y < $feeder_limit) || ![on_tree $iterm $tree_net]} {
    continue
  }
  if {$y < $south_limit} {
    lappend south_pins $pin
    lappend south_iterms $iterm
  } else {
    lappend feeder_pins $pin
    lappend feeder_iterms $iterm
  }
}
# The feeders' lead is counted from the other registers, which the rest of
# the balance also works to.
set feeder_lead 0.2
set balance_registers [lmap pin $clk_registers {expr {$pin in $feeder_pins ? [continue] : $pin}}]
foreach name {south feeder} y [list [expr {$trunk_y + round(60 * $dbu)}] [expr {round(($feeder_y + $feeder_depth / 2) * $dbu)}]] \
    target [list 0.0 [expr {-$feeder_lead}]] {
  lassign [subtree $name [set ${name}_iterms] $tree_net $y] leaves levels
  estimate_parasitics -placement
  set pins [set ${name}_pins]
  set lag [expr {[mean_insertion $pins clk slow] - [mean_insertion $balance_registers clk slow]}]
  puts [format "%s subtree: %d registers on %d leaves under %d levels, %.3f ns from the mean" \
    $name [llength $pins] $leaves $levels $lag]
  if {$lag < $target - 0.05} {
    lassign [delay_loads [list [[$block findInst ${name}_trunk_1] findITerm A]] ${name}_delay \
      [expr {$target - $lag}] [lindex $pins 0] clk] count reached
    puts [format "%s subtree delayed by %.3f ns (%d cells)" $name $reached $count]
  }
}

# tree figures before repair
proc report_tree {clk_registers axi_registers tile_clock_pins tile_delay} {
  foreach scene {slow fast} {
    lassign [spread $clk_registers clk $scene] low high
    puts [format "%s: clk registers %.3f to %.3f ns (skew %.3f), mean %.3f" $scene $low $high \
      [expr {$high - $low}] [mean_insertion $clk_registers clk $scene]]
    lassign [spread $axi_registers axi_clk $scene] low high
    puts [format "%s: axi_clk registers %.3f to %.3f ns, mean %.3f" $scene $low $high \
      [mean_insertion $axi_registers axi_clk $scene]]
    set tile_pin_times [lmap pin $tile_clock_pins {insertion $pin clk $scene}]
    set inside [dict get $tile_delay $scene]
    puts [format "%s: tile pins %s ns (spread %.3f), with %.3f inside: %.3f to %.3f" $scene \
      [join [lmap time $tile_pin_times {format %.3f $time}] " "] \
      [expr {[tcl::mathfunc::max {*}$tile_pin_times] - [tcl::mathfunc::min {*}$tile_pin_times]}] $inside \
      [expr {[tcl::mathfunc::min {*}$tile_pin_times] + $inside}] [expr {[tcl::mathfunc::max {*}$tile_pin_times] + $inside}]]
  }
}
# first balance on estimated wires
set tile_delay [dict create]
foreach scene $scenes {
  dict set tile_delay $scene [tile_insertion $scene]
}
set pass 1
set window 0.25
set early_target 0.2
set late_target 0.15
set move_late 1
source [file join $::env(TOP_FLOW_DIR) clock_balance.tcl]
report_tree $clk_registers $axi_registers $tile_clock_pins $tile_delay

# Balance again against routed clock wires. The estimate misses the detours
# that the clock wires take around the input bus and the power straps, by
# 0.05 to 0.35 ns depending on the branch, most in the feeder strip. The
# tree is routed globally once, each clock pin is measured on those wires,
# and the difference from the estimate is added to every later query of that
# pin while the balance is made a second time on estimated wires. This route
# only measures the clock wires, so a few congested routing cells are let
# stand here; the global route stage stops on any overflow.
detailed_placement
set_routing_layers -clock Metal4-Metal5
pin_access
global_route -congestion_iterations 100 -allow_congestion -verbose
estimate_parasitics -global_routing
set measured {}
foreach branch [tree_branches $clk_net] {
  lappend measured [get_pins [iterm_name $branch]] clk [get_pins "[[$branch getInst] getName]/A"] clk
}
foreach pin [concat $clk_registers $tile_clock_pins] {
  lappend measured $pin clk
}
foreach sram $srams {
  lappend measured [get_pins "[$sram getName]/A_CLK"] clk
}
foreach pin $axi_registers {
  lappend measured $pin axi_clk
}
set routed {}
foreach {pin port} $measured {
  lappend routed [insertion $pin $port slow]
}
estimate_parasitics -placement
foreach {pin port} $measured value $routed {
  dict set ::correction [get_full_name $pin] [expr {$value - [insertion $pin $port slow]}]
}
# Only early leaves are delayed in this pass. Late leaves moved anywhere on
# corrected figures went to far branches, and the skew reached 3.3 ns.
# Moved only within 200 um, they added enough wire beside the keep-out for
# global route to overflow on Metal5.
set pass 2
set window 0.2
set early_target 0.1
set move_late 0
source [file join $::env(TOP_FLOW_DIR) clock_balance.tcl]

# long wires left by moved leaves and sram pins get repeaters, or their
# clock pins miss the slew limit at the typical corner
repair_clock_nets
estimate_parasitics -placement

report_tree $clk_registers $axi_registers $tile_clock_pins $tile_delay

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again on the built tree before setup and hold are
# repaired at both corners.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tree $clk_registers $axi_registers $tile_clock_pins $tile_delay
