set corner $::env(VIEW_CORNER)
set side $::env(VIEW_SIDE)
set views $::env(VIEW_DIR)
set work $views/work
set design edinara_djt

# The model and the block may differ by the model's reduction to one arc a
# port (a load table for outputs) and by the Liberty's rounding. 10 ps is a
# fifth of the hold uncertainty.
set tolerance 0.010

# Both sides are timed alike: the model's constraints without derates, source
# latency or uncertainty, every port at time zero on its budget's clock and
# 10 fF on every output, so that the block is timed as write_timing_model
# saw it. The resets' set_max_delay -ignore_clock_latency is taken off on
# both sides, because the model's arcs for them count the clock latency.
proc constrain {} {
  global work design corner
  read_sdc $work/${design}_model_$corner.sdc
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set_clock_latency -source 0.0 [all_clocks]
  set_clock_uncertainty 0.0 [all_clocks]
  set resets [get_ports {rst_n axi_rst_n}]
  unset_path_exceptions -from $resets
  set_false_path -hold -from $resets

  set inputs {clk {} axi_clk {}}
  set outputs {clk {} axi_clk {}}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk axi_clk}} continue
    dict lappend inputs [port_clock $name] $name
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    dict lappend outputs [port_clock $name] $name
  }
  foreach clock {clk axi_clk} {
    set ports [get_ports [dict get $inputs $clock]]
    set_input_delay 0.0 -clock $clock $ports
    set ports [get_ports [dict get $outputs $clock]]
    set_output_delay 0.0 -clock $clock $ports
  }
  set_load 0.010 [all_outputs]
}

# each port's clock in the functional constraints; the resets by domain
proc port_clock {port} {
  global views design
  if {![info exists ::port_clocks]} {
    set ::port_clocks {axi_rst_n axi_clk}
    set reader [open $views/${design}_func.sdc]
    foreach line [split [read $reader] \n] {
      if {[regexp {^set_(input|output)_delay\s.*-clock \[get_clocks \{(\w+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line -> direction clock name]} {
        dict set ::port_clocks $name $clock
      }
    }
    close $reader
  }
  if {[dict exists $::port_clocks $port]} {
    return [dict get $::port_clocks $port]
  }
  return clk
}

proc slack {port check} {
  if {[sta::pin_sim_logic_value [sta::find_pin $port]] in {0 1}} { return none }
  set value [get_property [get_ports $port] slack_$check]
  if {$value eq "" || abs($value) > 1e10} { return none }
  return [format %.4f $value]
}

# {edge {min max}} of the clock's insertion, the blocks' and macros' own included
proc insertion {clock} {
  global work side corner
  set report $work/latency_${side}_${corner}_$clock.rpt
  report_clock_latency -clocks $clock -include_internal_latency -digits 4 > $report
  set reader [open $report]
  set edge ""
  set found {}
  foreach line [split [read $reader] \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge]} continue
    if {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+latency$} $line -> low high] && $edge ne ""} {
      dict set found $edge [list $low $high]
    }
  }
  close $reader
  if {[dict size $found] != 2} { error "no rise and fall latency of $clock in $report" }
  return $found
}

proc figures {} {
  set found {}
  foreach clock {clk axi_clk} {
    dict for {edge range} [insertion $clock] {
      dict set found "insertion $clock $edge min" [lindex $range 0]
      dict set found "insertion $clock $edge max" [lindex $range 1]
    }
  }
  foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    if {$port in {clk axi_clk}} continue
    dict set found "setup $port" [slack $port max]
    dict set found "hold $port" [slack $port min]
  }
  return $found
}

# mean clock arrival at the top's own registers, midway between early and
# late, which sign-off's port budgets take with the tiles as macros
proc top_mean_arrival {clock} {
  sta::worst_slack -max
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {[string match u_tile* $name] || [string match u_sram* $name]} continue
    set found {}
    foreach side {min max} {
      set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
      while {[$paths has_next]} {
        lappend found [[$paths next] arrival]
      }
      $paths finish
    }
    if {![llength $found]} { error "no clock arrival at $name" }
    lappend times [expr {([tcl::mathfunc::min {*}$found] + [tcl::mathfunc::max {*}$found]) / 2 * 1e9}]
  }
  if {![llength $times]} { error "no register on $clock" }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# the routed block, flat, from its netlists and parasitics
proc block_side {} {
  global views work design corner
  foreach library $::env(VIEW_FLAT_LIBS_[string toupper $corner]) {
    read_liberty $library
  }
  read_verilog $work/tile/djt_tile.v
  read_verilog $views/$design.v
  link_design $design
  read_spef $views/${design}_$corner.spef
  foreach tile [get_cells -filter "ref_name == djt_tile"] {
    read_spef -path [get_full_name $tile] $work/tile/djt_tile_$corner.spef
  }

  # every driver with a load is annotated
  # The clock tree's dummy loads and the open neighbor outputs of the end
  # tiles drive nothing and are never extracted.
  report_parasitic_annotation -report_unannotated > $work/annotation_$corner.rpt
  set reader [open $work/annotation_$corner.rpt]
  set lines [split [read $reader] \n]
  close $reader
  if {![llength [lsearch -all -regexp $lines {^Found \d+ unannotated drivers}]]} {
    error "no annotation count in $work/annotation_$corner.rpt"
  }
  set loose 0
  set partial 0
  set section ""
  foreach line $lines {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partly]} {
      set section [expr {$partly eq "" ? "none" : "partial"}]
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} continue
    if {$section eq "partial"} {
      incr partial
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin net] eq "NULL"} continue
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      if {[[$connected next] is_load]} {
        incr loose
        break
      }
    }
    $connected finish
  }
  puts "VIEWS SPEF $corner unannotated drivers with loads $loose, partially annotated $partial"

  # mean clock arrival at the registers, against which the port budgets count
  constrain
  set writer [open $work/timing_block_$corner.tsv w]
  foreach clock {clk axi_clk} {
    puts $writer "mean\t$clock\t[format %.4f [top_mean_arrival $clock]]"
  }
  dict for {item value} [figures] {
    puts $writer "$item\t$value"
  }
  close $writer
  puts "VIEWS block $corner done"
}

# the timing model in a host whose ports run straight to the block's pins
proc model_side {} {
  global views work design corner tolerance
  read_liberty $views/${design}_$corner.lib
  set reader [open $views/$design.v]
  set names {}
  set declarations {}
  foreach line [split [read $reader] \n] {
    if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+)\s*;} $line -> direction range name]} {
      lappend names $name
      lappend declarations "  $direction $range $name;"
    }
  }
  close $reader
  set host $work/host_$corner.v
  set writer [open $host w]
  puts $writer "module host ([join $names {, }]);"
  puts $writer [join $declarations \n]
  puts $writer "  $design u_block ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
  puts $writer "endmodule"
  close $writer
  read_verilog $host
  link_design host
  constrain
  set model [figures]

  set reader [open $work/timing_block_$corner.tsv]
  set block {}
  set means {}
  foreach line [split [string trim [read $reader]] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "mean"} {
      dict set means [lindex $fields 1] [lindex $fields 2]
    } else {
      dict set block [lindex $fields 0] [lindex $fields 1]
    }
  }
  close $reader

  set writer [open $work/compare_$corner.tsv w]
  set misses 0
  set worst {}
  foreach item [lsort -unique [concat [dict keys $block] [dict keys $model]]] {
    set kind [lindex $item 0]
    set ours [expr {[dict exists $model $item] ? [dict get $model $item] : "missing"}]
    set theirs [expr {[dict exists $block $item] ? [dict get $block $item] : "missing"}]
    if {[string is double -strict $ours] && [string is double -strict $theirs]} {
      set difference [expr {$ours - $theirs}]
      set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
      if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 1])} {
        dict set worst $kind [list $item $difference]
      }
    } else {
      set difference ""
      set verdict [expr {$ours eq $theirs ? "PASS" : "FAIL"}]
    }
    if {$verdict eq "FAIL"} { incr misses }
    puts $writer [join [list $verdict $item $ours $theirs $difference] \t]
  }
  close $writer

  dict for {clock mean} $means {
    puts "VIEWS LIBERTY $corner mean arrival $clock $mean ns (block)"
  }

  # port budgets through the model
  # The functional budgets count from the mean arrival at the registers. The
  # model's arcs count from the clock pin, so each margin adds the mean
  # arrival back. There is no OCV on this side.
  set reader [open $views/${design}_func.sdc]
  set budgets {}
  foreach line [split [read $reader] \n] {
    if {[regexp {^set_(input|output)_delay\s+([-\d.]+)\s+-clock \[get_clocks \{(\w+)\}\].*-(min|max)\s.*\[get_ports \{([^\}]+)\}\]$} \
        $line -> direction value clock side port]} {
      dict set budgets $port $side [list $direction $clock $value]
    }
  }
  close $reader
  set margins {}
  dict for {port sides} $budgets {
    dict for {side budget} $sides {
      lassign $budget direction clock value
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      set slack [dict get $model "$check $port"]
      if {$slack eq "none"} continue
      set mean [dict get $means $clock]
      set margin [switch $direction,$check {
        input,setup { expr {$slack - $mean - $value - 0.25} }
        input,hold { expr {$slack + $mean + $value - 0.05} }
        output,setup { expr {$slack + $mean - $value - 0.25} }
        output,hold { expr {$slack - $mean + $value - 0.05} }
      }]
      set group "$direction [regsub {\[\d+\]$} $port {}] $check"
      if {![dict exists $margins $group] || $margin < [lindex [dict get $margins $group] 1]} {
        dict set margins $group [list $port $margin $value $clock]
      }
    }
  }
  dict for {group entry} $margins {
    lassign $entry port margin value clock
    puts [format "VIEWS LIBERTY %s budget %s %s ns on %s: margin %+.3f ns at %s" $corner $group $value $clock $margin $port]
  }
  foreach item [lsort [lsearch -all -inline [dict keys $block] insertion*]] {
    puts "VIEWS LIBERTY $corner $item model [dict get $model $item] block [dict get $block $item] ns"
  }
  dict for {kind pair} $worst {
    puts [format "VIEWS LIBERTY %s largest difference in %s: %s, %+.4f ns" $corner $kind [lindex $pair 0] [lindex $pair 1]]
  }
  set compared [llength [lsort -unique [concat [dict keys $block] [dict keys $model]]]]
  if {![dict size $block] || ![dict size $model]} {
    puts "VIEWS LIBERTY $corner FAIL no figures of the [expr {[dict size $block] ? "model" : "block"}]"
  } elseif {$misses} {
    puts "VIEWS LIBERTY $corner FAIL $misses of $compared figures beyond $tolerance ns (see $work/compare_$corner.tsv)"
  } else {
    puts "VIEWS LIBERTY $corner PASS $compared figures within $tolerance ns"
  }
}

# OpenSTA reads the text of each command that leads to an SDC command as a
# list, which a block of script is not, so each side is a procedure and the
# SDC commands take their objects from variables.
${side}_side
