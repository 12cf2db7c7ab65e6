# dpde global and detailed routing
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/checks.tcl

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
read_db $build_dir/4_cts.odb

# The port budgets take their reference register here, before the global
# routes give any parasitics, so the repair below counts them from a
# register that is not the one nearest the mean arrival on those routes.
# Reading them after the global routes' estimate changes every released
# layout (release 1.0 gained about 490 hold buffers, and release 1.1's ECO
# then missed setup by 83 ps), so they stay where the releases read them.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads

# macro pin columns
# Where an M5 track runs through the middle of a macro's edge pins, the
# router drops a via on each pin and patches M4 into the macro, which breaks
# spacing to its rails. M5 and V4 blockages over each column of pins make it
# enter them on M4 from the channel; they go again after routing.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set pin_blockages {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set columns [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    dict lappend columns [list [$box xMin] [$box xMax]] [$box yMin] [$box yMax]
  }
  dict for {span ys} $columns {
    if {[llength $ys] < 2 * $pin_column_least} {
      continue
    }
    lassign $span x0 x1
    foreach layer {M5 V4} {
      lappend pin_blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
        $x0 [tcl::mathfunc::min {*}$ys] $x1 [tcl::mathfunc::max {*}$ys]]
    }
  }
}
puts "route: [llength $pin_blockages] blockages over macro pin columns"

# The nets from the macro clock buffers took the tree's spacing rule, which
# the pin columns have no room for.
foreach net [$block getNets] {
  if {[string match macro_clock* [$net getName]]} {
    $net setNonDefaultRule NULL
  }
}

# global route
# Without -allow_congestion the router stops the stage if overflow remains.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $report_dir/5_congestion.rpt
write_db $build_dir/5_1_global.odb

# repair at global route
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_share
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_congestion_repaired.rpt
check_legal_placement $report_dir/5_route_legal.rpt

estimate_parasitics -global_routing
set timing_report $report_dir/5_global_timing.rpt
tee -file $timing_report {report_worst_slack -max -digits 1}
tee -file $timing_report -append {report_tns -digits 1}
tee -file $timing_report -append {report_worst_slack -min -digits 1}
tee -file $timing_report -append {report_tns -min -digits 1}
tee -file $timing_report -append {report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 1}
tee -file $timing_report -append {report_design_area}
write_db $build_dir/5_2_repaired.odb

# detailed route
detailed_route -output_drc $report_dir/5_route_drc.rpt -top_routing_layer $top_signal_layer -verbose 1
write_db $build_dir/5_3_detailed.odb

# antennas; the kit has no antenna rules, so this normally finds nothing
if {[check_antennas -report_file $report_dir/5_route_antenna.rpt] > 0} {
  repair_antennas
  detailed_route -output_drc $report_dir/5_route_drc.rpt -top_routing_layer $top_signal_layer -verbose 1
}

foreach blockage $pin_blockages {
  odb::dbObstruction_destroy $blockage
}

# fill
filler_placement $filler_cells
global_connect
check_legal_placement $report_dir/5_route_legal.rpt

# checks
set drc_report $report_dir/5_route_drc.rpt
set violations 0
if {[file exists $drc_report]} {
  set in [open $drc_report]
  foreach line [split [read $in] "\n"] {
    if {[string match "*violation type*" $line]} {
      incr violations
    }
  }
  close $in
}
set hook_dir $::env(FLOW_HOOKS)
source $hook_dir/wiring_faults.tcl
puts "route: $violations router violations, $wiring_faults wiring faults"

# The DEF and database are written before any extraction, which would drop
# the router's patches.
write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
