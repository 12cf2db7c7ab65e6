# dpde clock trees and timing repair
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/checks.tcl
source $flow_dir/scan.tcl

# design at SS and FF
define_corners ss ff
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty -corner ss $lib
}
foreach lib $fast_libs {
  read_liberty -corner ff $lib
}
read_db $build_dir/3_place.odb
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $layout_threads

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_of {inst pin_name} {
  return [get_pins "[string map {\[ \\[ \] \\]} [$inst getName]]/$pin_name"]
}

# port buffers
buffer_ports -buffer_cell $port_buffer
detailed_placement

# macro clock pins off the tree
# The tree builder gives macros a tree of their own, clocked far ahead of the
# registers, so their clock pins wait off the net until the register tree stands.
set macro_pins [dict create]
set macro_nets [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[lsearch $macro_clock_pins [[$iterm getMTerm] getName]] < 0} {
      continue
    }
    dict lappend macro_pins $inst $iterm
    dict set macro_nets $inst [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# trees
set hook_dir $::env(FLOW_HOOKS)
source $hook_dir/clock_tree.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_db $build_dir/4_1_tree.odb

# mean arrival of the clk registers at SS, macros and clock gates left out
proc register_arrival {clock_name} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    if {![string match {[SD][DF]F*} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# tree nets of a clock, each with the mean arrival at its loads and the
# place of its driver
proc tree_nets {port_name} {
  set block [ord::get_db_block]
  set found {}
  set queue [list [[$block findBTerm $port_name] getNet]]
  while {$queue ne {}} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match clkbuf* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set out_net [$output getNet]
      lassign [$output getAvgXY] found_xy x y
      set sum 0.0
      set count 0
      foreach load [$out_net getITerms] {
        if {[$load isInputSignal]} {
          set sum [expr {$sum + [get_property [pin_of [$load getInst] [[$load getMTerm] getName]] arrival_max_rise]}]
          incr count
        }
      }
      if {$count > 0} {
        lappend found [list $out_net [expr {$sum / $count}] $x $y]
      }
      lappend queue $out_net
    }
  }
  return $found
}

# tree nets in the order in which they promise the macro the aimed arrival,
# with the given delay from the net to the macro; distance breaks ties
proc ranked_nets {buffer nets aim delay} {
  set input [$buffer findITerm A]
  lassign [$input getAvgXY] found_xy bx by
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set ranked {}
  foreach entry $nets {
    lassign $entry net arrival x y
    set distance [expr {double(abs($x - $bx) + abs($y - $by)) / $dbu}]
    lappend ranked [list $net [expr {abs($arrival + $delay - $aim) + 0.05 * $distance}]]
  }
  return [lmap entry [lsort -real -index 1 $ranked] {lindex $entry 0}]
}

proc macro_arrival {inst pins} {
  set pin [lindex [dict get $pins $inst] 0]
  return [get_property [pin_of $inst [[$pin getMTerm] getName]] arrival_max_rise]
}

set aim [expr {[register_arrival clk] - $macro_clock_lead}]
set clk_nets [tree_nets clk]
set buffers [dict create]
dict for {inst iterms} $macro_pins {
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach iterm $iterms {
    $iterm connect [$block findNet [dict get $macro_nets $inst]]
    lassign [$iterm getAvgXY] found_xy x y
    incr sum_x $x
    incr sum_y $y
    lappend pins [pin_of $inst [[$iterm getMTerm] getName]]
  }
  set count [llength $iterms]
  set location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]]
  set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $pins -location $location \
    -buffer_name macro_clock -net_name macro_clock]
  set buffer [$block findInst [get_full_name $buffer]]
  dict set buffers $inst $buffer
}

# The first hang guesses the buffer's delay. That measured, each macro
# buffer tries the ten best nets of its list in turn and keeps the one
# that the timer puts nearest the aim.
detailed_placement
dict for {inst buffer} $buffers {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex [ranked_nets $buffer $clk_nets $aim 30.0] 0]
}
estimate_parasitics -placement
set tries [dict create]
set best [dict create]
dict for {inst buffer} $buffers {
  set arrival [macro_arrival $inst $macro_pins]
  set delay [expr {$arrival - [get_property [pin_of $buffer A] arrival_max_rise]}]
  dict set best $inst [list [[$buffer findITerm A] getNet] [expr {abs($arrival - $aim)}]]
  dict set tries $inst [lrange [ranked_nets $buffer $clk_nets $aim $delay] 0 9]
}
for {set round 0} {$round < 10} {incr round} {
  dict for {inst buffer} $buffers {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex [dict get $tries $inst] $round]
  }
  estimate_parasitics -placement
  dict for {inst buffer} $buffers {
    set miss [expr {abs([macro_arrival $inst $macro_pins] - $aim)}]
    if {$miss < [lindex [dict get $best $inst] 1]} {
      dict set best $inst [list [lindex [dict get $tries $inst] $round] $miss]
    }
  }
}
dict for {inst buffer} $buffers {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex [dict get $best $inst] 0]
}
estimate_parasitics -placement

# Padding, where the settings ask for it. The buffers' load has moved the
# mean register arrival, and every try above moved all 14 buffers at once,
# so a macro's best net was judged against loads that then changed. Here
# each macro in turn tries its nets with the others in place, and keeps
# the one nearest the aim that is not late; the aim is taken again before
# each sweep. Delay buffers in front of the macro's clock buffer then close
# the rest of the gap, since the tree's levels are about 30 ps apart.
if {[info exists macro_clock_pad_buffer]} {
  proc pad_miss {arrival aim} {
    global macro_clock_pad_tolerance
    if {$arrival <= $aim + $macro_clock_pad_tolerance} {
      return [expr {$aim - $arrival}]
    }
    return [expr {1000.0 + $arrival - $aim}]
  }
  for {set sweep 0} {$sweep < 2} {incr sweep} {
    set aim [expr {[register_arrival clk] - $macro_clock_lead}]
    dict for {inst buffer} $buffers {
      set input [$buffer findITerm A]
      set current [$input getNet]
      set arrival [macro_arrival $inst $macro_pins]
      set delay [expr {$arrival - [get_property [pin_of $buffer A] arrival_max_rise]}]
      set best [list $current [pad_miss $arrival $aim]]
      set nets [ranked_nets $buffer $clk_nets [expr {$aim - $macro_clock_pad_room}] $delay]
      foreach net [lrange $nets 0 [expr {$macro_clock_pad_tries - 1}]] {
        if {$net eq $current} {
          continue
        }
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set miss [pad_miss [macro_arrival $inst $macro_pins] $aim]
        if {$miss < [lindex $best 1]} {
          set best [list $net $miss]
        }
      }
      $input disconnect
      $input connect [lindex $best 0]
      estimate_parasitics -placement
    }
  }

  set aim [expr {[register_arrival clk] - $macro_clock_lead}]
  set step $macro_clock_pad_guess
  set pads 0
  dict for {inst buffer} $buffers {
    for {set count 0} {$count < $macro_clock_pad_most} {incr count} {
      set early [expr {$aim - [macro_arrival $inst $macro_pins]}]
      if {$early < 0.6 * $step} {
        break
      }
      lassign [$buffer getLocation] x y
      insert_buffer -buffer_cell $macro_clock_pad_buffer -load_pins [list [pin_of $buffer A]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name macro_clock_pad -net_name macro_clock_pad
      estimate_parasitics -placement
      set step [expr {$early - ($aim - [macro_arrival $inst $macro_pins])}]
      incr pads
    }
  }
  detailed_placement
  estimate_parasitics -placement
  puts [format "cts: %d delay buffers pad the macro clocks, the last step %.1f ps" $pads $step]
}

set lead_report $report_dir/4_cts_macro_clock.rpt
set out [open $lead_report w]
set registers [register_arrival clk]
puts $out [format "mean clk register arrival at SS %.1f ps, aim for the macros %.1f ps" $registers $aim]
dict for {inst buffer} $buffers {
  set arrival [macro_arrival $inst $macro_pins]
  puts $out [format "%-60s %7.1f ps, %5.1f ps ahead" [$inst getName] $arrival [expr {$registers - $arrival}]]
}
close $out
puts [read [open $lead_report]]

# reg_clk just ahead of clk
# In scan shift both clocks come from one tester clock, and every path
# between them is timed both ways, though the flow constraints leave their
# hold to the synchronizers. The register tree alone is far shorter than
# the core tree, so buffers at its root bring it to a small lead, which
# leaves hold slack in both directions. The first buffer's delay is a guess,
# and each later step takes the one before as measured.
set lag [expr {[register_arrival clk] - [register_arrival reg_clk]}]
set step $reg_clk_step
set delays 0
while {abs($lag - $step - $reg_clk_lead) < abs($lag - $reg_clk_lead) && $delays < 20} {
  set port_net [[$block findBTerm reg_clk] getNet]
  insert_buffer -buffer_cell $reg_clk_delay_buffer -net [get_nets [$port_net getName]] \
    -buffer_name reg_clk_delay -net_name reg_clk_delay
  estimate_parasitics -placement
  set new_lag [expr {[register_arrival clk] - [register_arrival reg_clk]}]
  set step [expr {$lag - $new_lag}]
  set lag $new_lag
  incr delays
}
detailed_placement
estimate_parasitics -placement
puts [format "cts: %d buffers delay reg_clk, which now arrives %.1f ps before clk" $delays $lag]

# chain order by clock leaf
if {$scan_order_by_leaf} {
  scan_order_by_leaf $build_dir/3_scan_chains.txt $build_dir/scan_chains.txt
  detailed_placement
  estimate_parasitics -placement
}

# timing with the tree
# The port budgets count from the mean register arrival, which exists only
# now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
check_constrained $report_dir/4_cts_setup.rpt

# repair at SS and FF
repair_design
repair_timing -setup -setup_margin $setup_margin
set cell_count [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share
puts "cts: hold repair added [expr {[llength [$block getInsts]] - $cell_count}] cells"
detailed_placement
write_db $build_dir/4_2_repaired.odb

# checks
check_legal_placement $report_dir/4_cts_legal.rpt
check_constrained $report_dir/4_cts_setup.rpt

# timing at SS and FF
estimate_parasitics -placement
set timing_report $report_dir/4_cts_timing.rpt
tee -file $timing_report {report_worst_slack -max -digits 1}
tee -file $timing_report -append {report_tns -digits 1}
tee -file $timing_report -append {report_worst_slack -min -digits 1}
tee -file $timing_report -append {report_tns -min -digits 1}
tee -file $timing_report -append {report_clock_skew -digits 1}
tee -file $timing_report -append {report_checks -path_delay max -format end -group_path_count 20 -sort_by_slack -digits 1}
tee -file $timing_report -append {report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 1}
tee -file $timing_report -append {report_checks -path_delay min -format end -group_path_count 10 -sort_by_slack -digits 1}
tee -file $timing_report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}
tee -file $timing_report -append {report_design_area}

write_db $build_dir/4_cts.odb
