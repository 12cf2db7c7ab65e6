# Power of the final layout in scan shift at TT, without vectors:
# openroad -exit -no_init scripts/shift_power.tcl, with BUILD_DIR and PLATFORM_DIR
# set. Every scan input toggles at half the shift clock, and the chains carry
# that activity to every scan flop; the macros are idle.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

foreach needed [list $build_dir/6_final.def $build_dir/6_final.spef] {
  if {![file exists $needed]} {
    puts "shift power: FAIL, no $needed"
    exit 1
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty [string map {_SS_ _TT_} $lib]
}
read_def $build_dir/6_final.def
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $repo_dir/constraints/dpde_shift.sdc

set_power_activity -input -activity 0.5
set report $report_dir/6_shift_power.rpt
tee -file $report {report_power -digits 4}
