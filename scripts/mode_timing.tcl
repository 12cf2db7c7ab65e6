# Timing of the final layout in one mode at one corner: openroad -exit -no_init
# scripts/mode_timing.tcl, with BUILD_DIR, PLATFORM_DIR, TIMING_MODE (func,
# shift, capture or mbist) and TIMING_CORNER (ss or ff) set. One corner a
# session, so that a generated or port clock never mixes the two.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set libs [dict get [dict create ss $slow_libs ff $fast_libs] $corner]
set sdc $repo_dir/constraints/dpde_$mode.sdc
foreach needed [list $build_dir/6_final.def $build_dir/6_final.spef $sdc] {
  if {![file exists $needed]} {
    puts "mode timing: FAIL, no $needed"
    exit 1
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $build_dir/6_final.def

# The parasitics come first: the port budgets count from the register
# nearest the mean clock arrival, which the constraints pick when read.
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $sdc

set report $report_dir/6_timing_${mode}_$corner.rpt
tee -file $report {report_worst_slack -max -digits 1}
tee -file $report -append {report_tns -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_tns -min -digits 1}
tee -file $report -append {report_checks -path_delay max -format end -group_path_count 5 -sort_by_slack -digits 1}
tee -file $report -append {report_checks -path_delay min -format end -group_path_count 5 -sort_by_slack -digits 1}
tee -file $report -append {report_checks -path_delay max -group_path_count 1 -digits 1}
tee -file $report -append {report_checks -path_delay min -group_path_count 1 -digits 1}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}
