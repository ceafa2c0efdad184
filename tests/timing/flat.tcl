set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set netlists $::env(TIMING_NETLISTS)
set reports $::env(TIMING_REPORTS)
set sram_cell RM_IHPSG13_1P_512x64_c2_bm_bist

# limits in ns
set skew_limit 0.6
set insertion_limit 4.6
set tile_clock_limit 0.1
set sram_lead {0.4 0.6}

set results [open $reports/results.txt w]

proc judge {item value low high {unit ns}} {
  set bounds {}
  if {$low ne ""} { lappend bounds "at least $low" }
  if {$high ne ""} { lappend bounds "at most $high" }
  set verdict PASS
  if {($low ne "" && $value < $low) || ($high ne "" && $value > $high)} { set verdict FAIL }
  set shown [format [expr {$unit eq "" ? "%9d" : "%9.3f"}] $value]
  puts $::results [format "%s %s %s %-26s %s %-2s (%s)" $verdict $::mode $::corner $item $shown $unit [join $bounds ", "]]
}

proc note {item value {unit ns}} {
  set shown [format [expr {$unit eq "" ? "%9d" : "%9.3f"}] $value]
  puts $::results [format "INFO %s %s %-26s %s %s" $::mode $::corner $item $shown $unit]
}

proc unmeasured {item reason} {
  puts $::results [format "FAIL %s %s %-26s not measured: %s" $::mode $::corner $item $reason]
}

# libraries of the corner
# The flow and sign-off read the platform's copies of the kit's Liberty
# (revision 0.1.3). The kit's own folder holds revision 0.1.4, whose cell
# delays differ by one to two percent, so flat timing reads the platform's.
set libraries $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $libraries/sg13g2_stdcell_[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].lib
read_liberty $libraries/${sram_cell}_[dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner].lib

# flat netlist
read_verilog $netlists/djt_tile.v
read_verilog $netlists/edinara_djt.v
link_design edinara_djt
set tiles [lsort -dictionary [lmap tile [get_cells -filter "ref_name == djt_tile"] {get_full_name $tile}]]
set srams [lsort -dictionary [lmap sram [get_cells -hierarchical -filter "ref_name == $sram_cell"] {get_full_name $sram}]]
judge tiles [llength $tiles] 6 6 ""
judge srams [llength $srams] 8 8 ""

# parasitics of both levels
read_spef $netlists/edinara_djt_$corner.spef
foreach tile $tiles {
  read_spef -path $tile $netlists/djt_tile_$corner.spef
}

# Drivers without parasitics are counted only where their net has a load. The
# clock tree's dummy loads drive nothing and are never extracted.
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set reader [open $reports/annotation.rpt]
set annotation [split [read $reader] \n]
close $reader
set missing 0
set section ""
foreach line $annotation {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} continue
  if {$section eq "partial"} {
    incr missing
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || [$pin net] eq "NULL"} continue
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load]} { incr loads }
  }
  $connected finish
  if {$loads} { incr missing }
}
if {$section eq ""} {
  unmeasured annotation "no report of the parasitic annotation"
} else {
  judge unannotated_drivers $missing "" 0 ""
}

# constraints
# The SDC measures the mean clock arrival for its port budgets while it is
# read, so it follows the parasitics, and the tree counts as built.
set ::clock_tree_built 1
read_sdc $::env(TIMING_ROOT)/flow/top/$mode.sdc
set_propagated_clock [all_clocks]

proc worst_path {item side args} {
  set ends [find_timing_paths -path_delay $side {*}$args -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $ends]} {
    unmeasured $item "no path"
    return
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[$end slack] < [$worst slack]} { set worst $end }
  }
  judge $item [expr {[$worst slack] * 1e9}] 0 ""
  note ${item}_endpoints [llength $ends] ""
  set writer [open $::reports/paths.rpt a]
  puts $writer "\n$item"
  close $writer
  report_checks -path_delay $side {*}$args -fields {slew cap} -digits 3 >> $::reports/paths.rpt
}

# whole block, register to register
# Port paths are judged by sign-off at the top level, whose port budgets
# count from the mean clock arrival at the top's own registers. Read flat,
# that mean counts the tiles' flops too and picks another reference, so port
# paths are only reported here.
set all_registers [all_registers]
worst_path setup max -from $all_registers -to $all_registers
worst_path hold min -from $all_registers -to $all_registers
foreach {side check} {max setup min hold} {
  note ${check}_tns [total_negative_slack -$side]
  foreach {label direction ports} [list from_inputs -from [all_inputs] to_outputs -to [all_outputs]] {
    set ends [find_timing_paths -path_delay $side $direction $ports -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends]} {
      note ${check}_$label [expr {[[lindex $ends 0] slack] * 1e9}]
    }
  }
}

set registers [all_registers -edge_triggered -cells]
set registers_of {}
foreach register $registers {
  set name [get_full_name $register]
  foreach tile $tiles {
    if {[string match $tile/* $name]} { dict lappend registers_of $tile $register }
  }
}

# tile abutments
for {set k 0} {$k < [llength $tiles] - 1} {incr k} {
  set west [lindex $tiles $k]
  set east [lindex $tiles $k+1]
  worst_path hold_${west}_to_$east min -from [dict get $registers_of $west] -to [dict get $registers_of $east]
  worst_path hold_${east}_to_$west min -from [dict get $registers_of $east] -to [dict get $registers_of $west]
}

# sram writes and reads
set sram_cells [get_cells -hierarchical -filter "ref_name == $sram_cell"]
worst_path sram_write_setup max -to $sram_cells
worst_path sram_write_hold min -to $sram_cells
worst_path sram_read_setup max -from $sram_cells
worst_path sram_read_hold min -from $sram_cells

# clock arrivals
# Each flop's arrival is taken midway between its early and its late clock,
# from the rising edge at the source, which every flop of the library takes.
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set iterator [$vertex path_iterator rise $side]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
      if {[dict exists $found $clock $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
      }
      dict set found $clock $side $time
    }
    $iterator finish
  }
  dict for {clock sides} $found {
    if {[dict size $sides] != 2} { dict unset found $clock }
  }
  return $found
}

set flops {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_full_name [$pin instance]] in $srams} continue
  set times [arrival $pin]
  if {[dict size $times] != 1} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict set flops [get_full_name [$pin instance]] $times
}
judge flops_without_one_clock [llength $unclocked] "" 0 ""
note flops [dict size $flops] ""

# skew and insertion delay by clock
# Both count from the clock port, without the source latency of the SDC.
set writer [open $reports/clocks.rpt w]
set every {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set source [arrival [lindex [[sta::find_clock $clock] sources] 0]]
  set middle {}
  set late {}
  dict for {name times} $flops {
    if {![dict exists $times $clock]} continue
    set min [dict get $times $clock min]
    set max [dict get $times $clock max]
    lappend middle [list [expr {($min + $max - [dict get $source $clock min] - [dict get $source $clock max]) / 2}] $name]
    lappend late [list [expr {$max - [dict get $source $clock max]}] $name]
  }
  if {![llength $middle]} {
    unmeasured skew_$clock "no flop on $clock"
    continue
  }
  set middle [lsort -real -index 0 $middle]
  set late [lsort -real -index 0 $late]
  lappend every {*}$middle
  judge skew_$clock [expr {[lindex $middle end 0] - [lindex $middle 0 0]}] "" $skew_limit
  judge insertion_$clock [lindex $late end 0] "" $insertion_limit
  puts $writer [format "%-8s %-8s %6d flops, midway arrival %.3f to %.3f ns (%s, %s), latest %.3f ns (%s)" $clock all \
    [llength $middle] [lindex $middle 0 0] [lindex $middle end 0] [lindex $middle 0 1] [lindex $middle end 1] \
    [lindex $late end 0] [lindex $late end 1]]
  set groups {}
  foreach entry $middle {
    set group [lindex [split [lindex $entry 1] /] 0]
    dict lappend groups [expr {$group in $tiles ? $group : "top"}] [lindex $entry 0]
  }
  dict for {group values} $groups {
    puts $writer [format "%-8s %-8s %6d flops, midway arrival %.3f to %.3f ns" $clock $group \
      [llength $values] [lindex $values 0] [lindex $values end]]
  }
}

set every [lsort -real -index 0 $every]
if {[llength $every] == [dict size $flops]} {
  judge skew_all_clocks [expr {[lindex $every end 0] - [lindex $every 0 0]}] "" $skew_limit
} else {
  unmeasured skew_all_clocks "[expr {[dict size $flops] - [llength $every]}] flops on no clock of the SDC"
}

# tile clock pins
# A tile's clock pin has no timing node in the flat netlist. Its arrival is
# that of the cells inside the tile that its clock net drives.
set tile_arrivals {}
foreach tile $tiles {
  set times {}
  set connected [[get_pins $tile/clk] connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {![$pin is_leaf] || ![$pin is_load] || ![string match $tile/* [get_full_name $pin]]} continue
    set arrival [arrival $pin]
    if {[dict exists $arrival clk]} {
      lappend times [expr {([dict get $arrival clk min] + [dict get $arrival clk max]) / 2}]
    }
  }
  $connected finish
  if {![llength $times]} {
    unmeasured tile_clock_spread "no clock reaches $tile/clk"
    continue
  }
  dict set tile_arrivals $tile [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $writer [format "%-8s clock pin %.3f ns" $tile [dict get $tile_arrivals $tile]]
}
if {[dict size $tile_arrivals] == [llength $tiles]} {
  set values [dict values $tile_arrivals]
  judge tile_clock_spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] "" $tile_clock_limit
}

# sram clock lead
# Each sram's own registers are those that launch its write paths and those
# that capture its read data. The lead is judged at the slow corner only.
foreach sram $srams {
  set own {}
  foreach end [find_timing_paths -path_delay max -to [get_cells $sram] -group_path_count 100000 -endpoint_path_count 10 -unique_paths_to_endpoint] {
    dict set own [get_full_name [[get_property $end startpoint] instance]] 1
  }
  foreach end [find_timing_paths -path_delay max -from [get_cells $sram] -group_path_count 100000 -endpoint_path_count 1] {
    dict set own [get_full_name [[get_property $end endpoint] instance]] 1
  }
  set times {}
  foreach name [dict keys $own] {
    if {[dict exists $flops $name clk]} {
      lappend times [expr {([dict get $flops $name clk min] + [dict get $flops $name clk max]) / 2}]
    }
  }
  set item sram_lead_[string map {.u_macro ""} $sram]
  set arrival [arrival [get_pins $sram/A_CLK]]
  if {![llength $times] || ![dict exists $arrival clk]} {
    unmeasured $item "no clock at $sram or its registers"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set lead [expr {$mean - ([dict get $arrival clk min] + [dict get $arrival clk max]) / 2}]
  if {$corner eq "slow"} {
    judge $item $lead {*}$sram_lead
  } else {
    note $item $lead
  }
  puts $writer [format "%-16s clock pin %.3f ns, %d registers at %.3f ns on average" $sram \
    [expr {$mean - $lead}] [llength $times] $mean]
}
close $writer

puts $results "DONE $mode $corner"
close $results
