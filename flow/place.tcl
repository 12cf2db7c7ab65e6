# dpde placement
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/checks.tcl
source $flow_dir/scan.tcl

# design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/2_floorplan.odb
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $place_threads
check_constrained $report_dir/3_place_setup.rpt

# spare cells, fixed ahead of the placer
if {[info exists spare_table]} {
  source $flow_dir/spares.tcl
  place_spares $spare_table
}

# global placement
set hook_dir $::env(FLOW_HOOKS)
source $hook_dir/global_placement.tcl
write_db $build_dir/3_1_global.odb

# scan chains
scan_stitch $build_dir/scan_chains.txt
file copy -force $build_dir/scan_chains.txt $build_dir/3_scan_chains.txt
write_db $build_dir/3_2_stitched.odb

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
write_db $build_dir/3_3_detailed.odb

# checks
check_legal_placement $report_dir/3_place_legal.rpt
check_macros
global_connect
check_supply_pins
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    flow_fail "power grid of $net: $message"
  }
}
check_constrained $report_dir/3_place_setup.rpt

# timing at SS
estimate_parasitics -placement
set timing_report $report_dir/3_place_timing.rpt
tee -file $timing_report {report_worst_slack -max -digits 1}
tee -file $timing_report -append {report_tns -digits 1}
tee -file $timing_report -append {report_checks -path_delay max -format end -group_path_count 20 -sort_by_slack -digits 1}
tee -file $timing_report -append {report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 1}
tee -file $timing_report -append {report_checks -path_delay min -format end -group_path_count 10 -sort_by_slack -digits 1}
tee -file $timing_report -append {report_design_area}

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
