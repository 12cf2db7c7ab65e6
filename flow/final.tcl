# dpde final database, netlist, parasitics and timing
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
read_db $build_dir/5_eco.odb
source $platform_dir/setRC.tcl
foreach {layer resistance} $mesh_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_thread_count $layout_threads

# outputs, written before extraction
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
check_legal_placement $report_dir/6_final_legal.rpt

# parasitics, read back for each corner
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_final.spef
}

# The constraints come after the parasitics, since the port budgets take
# the register nearest the mean clock arrival as they are read.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
check_constrained $report_dir/6_final_setup.rpt

# timing at SS and FF with the flow constraints
set timing_report $report_dir/6_final_timing.rpt
tee -file $timing_report {report_worst_slack -max -digits 1}
tee -file $timing_report -append {report_tns -digits 1}
tee -file $timing_report -append {report_worst_slack -min -digits 1}
tee -file $timing_report -append {report_tns -min -digits 1}
foreach corner {ss ff} {
  tee -file $timing_report -append [list report_checks -scenes $corner -path_delay max -format end -group_path_count 10 -sort_by_slack -digits 1]
  tee -file $timing_report -append [list report_checks -scenes $corner -path_delay min -format end -group_path_count 10 -sort_by_slack -digits 1]
}
tee -file $timing_report -append {report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 1}
tee -file $timing_report -append {report_checks -path_delay min -group_path_count 1 -fields {slew capacitance fanout} -digits 1}
tee -file $timing_report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}
tee -file $timing_report -append {report_design_area}
