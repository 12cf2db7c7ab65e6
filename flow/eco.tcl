# dpde hold ECO on the routed database
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/checks.tcl

# Design at FF alone: the port budgets count from the mean clock arrival,
# which a session with both corners takes from one of them, as sign-off
# does not.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $fast_libs {
  read_liberty $lib
}
read_db $build_dir/5_route.odb
source $platform_dir/setRC.tcl
foreach {layer resistance} $mesh_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads

# Hold at FF moves by a few picoseconds between the global routes that
# repair sees and the extracted wires, so the misses left after routing are
# repaired here with the extracted parasitics, and only the changed nets
# are routed again.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/5_eco.spef
read_spef $build_dir/5_eco.spef

# The DFE inputs' budgets count from the mean clock arrival of a sign-off
# mode, which the flow's own constraints do not give, so the ECO times with
# the functional mode's constraints. They are read after the parasitics,
# because the budgets take their reference register as they are read.
set ::clock_tree_built 1
read_constraints $eco_sdc_file
set_propagated_clock [all_clocks]

set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: hold %.1f ps before" $hold_before]
if {$hold_before < $eco_hold_margin} {
  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 1
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $report_dir/5_eco_drc.rpt -top_routing_layer $top_signal_layer -verbose 1
  filler_placement $filler_cells
  global_connect
  check_legal_placement $report_dir/5_eco_legal.rpt
}
set hook_dir $::env(FLOW_HOOKS)
source $hook_dir/wiring_faults.tcl
puts "eco: $wiring_faults wiring faults"
write_db $build_dir/5_eco.odb
