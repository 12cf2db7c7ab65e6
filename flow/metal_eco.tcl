# dpde metal-only ECO: spare cells and the inputs of changed cells rewired
# on a routed database, with no cell added, removed, moved or resized
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/checks.tcl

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
read_db $::env(METAL_ECO_START)
source $platform_dir/setRC.tcl
foreach {layer resistance} $mesh_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads
set block [ord::get_db_block]

# Edits, one a line: a cell's pin and the net it joins, given either as a
# driver's pin or as a net by name, which is made when it does not exist.
# A spare may change any pin, any other cell only an input.
set edits {}
set stream [open $::env(METAL_ECO_EDITS)]
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if {$line eq {} || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s+(pin|net)\s+(\S+)(?:\s+(\S+))?$} $line -> name pin kind target target_pin]} {
    flow_fail "metal ECO: unread edit '$line'"
  }
  lappend edits [list $name $pin $kind $target $target_pin]
}
close $stream

global_route -start_incremental
set touched [dict create]
set rewired [dict create]
set moved_inputs 0
foreach edit $edits {
  lassign $edit name pin kind target target_pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    flow_fail "metal ECO: no cell $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_fail "metal ECO: no pin $name/$pin"
  }
  set spare [string match $spare_prefix* $name]
  if {!$spare && ![$iterm isInputSignal]} {
    flow_fail "metal ECO: $name/$pin is not a spare's pin or an input"
  }
  if {$kind eq "pin"} {
    set driver [$block findInst $target]
    if {$driver eq "NULL" || [$driver findITerm $target_pin] eq "NULL"} {
      flow_fail "metal ECO: no pin $target/$target_pin"
    }
    set net [[$driver findITerm $target_pin] getNet]
    if {$net eq "NULL"} {
      flow_fail "metal ECO: $target/$target_pin drives no net"
    }
  } else {
    set net [$block findNet $target]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $target]
    }
  }

  # A spare's do-not-touch mark is lifted for the edit and set again.
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set keep_net [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $keep_net
    dict set touched [$old getName] $old
  }
  $iterm connect $net
  $inst setDoNotTouch $keep
  dict set touched [$net getName] $net
  if {$spare} {
    dict set rewired $name 1
  } else {
    incr moved_inputs
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/6_metal_eco_drc.rpt -top_routing_layer $top_signal_layer -verbose 1
global_connect
puts "metal ECO: [llength $edits] pins of [dict size $rewired] spares and $moved_inputs inputs of other cells rewired, [dict size $touched] nets routed again"

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# parasitics and timing of the result at SS and FF, before sign-off
# The constraints follow the parasitics, because the port budgets take
# their reference register as they are read.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_final.spef
}
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set timing_report $report_dir/6_final_timing.rpt
tee -file $timing_report {report_worst_slack -max -digits 1}
tee -file $timing_report -append {report_tns -digits 1}
tee -file $timing_report -append {report_worst_slack -min -digits 1}
tee -file $timing_report -append {report_tns -min -digits 1}
foreach corner {ss ff} {
  tee -file $timing_report -append [list report_checks -scenes $corner -path_delay max -format end -group_path_count 10 -sort_by_slack -digits 1]
  tee -file $timing_report -append [list report_checks -scenes $corner -path_delay min -format end -group_path_count 10 -sort_by_slack -digits 1]
}
tee -file $timing_report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}

# every path through a rewired net, worst first, at both corners
set rewired_pins {}
dict for {name net} $touched {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend rewired_pins [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set rewired_pins [lsort -unique [concat {*}$rewired_pins]]
if {$rewired_pins ne {}} {
  tee -file $report_dir/6_metal_eco_paths.rpt {puts "paths through the [llength $rewired_pins] loads of rewired nets"}
  foreach corner {ss ff} {
    tee -file $report_dir/6_metal_eco_paths.rpt -append [list report_checks -scenes $corner -path_delay max -through $rewired_pins -group_path_count 10 -format end -digits 1]
    tee -file $report_dir/6_metal_eco_paths.rpt -append [list report_checks -scenes $corner -path_delay min -through $rewired_pins -group_path_count 10 -format end -digits 1]
    tee -file $report_dir/6_metal_eco_paths.rpt -append [list report_checks -scenes $corner -path_delay max -through $rewired_pins -fields {slew capacitance fanout} -digits 1]
  }
}

# No repair stage follows, so a miss here must change the choice of spares.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
puts "metal ECO timing: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, $slews slew and $caps capacitance violations"
if {$setup < 0 || $hold < 0 || $slews > 0 || $caps > 0} {
  flow_fail "metal ECO: the rewired layout misses timing or its electrical limits"
}
