# Core clock skew at SS from the final layout: openroad -exit -no_init scripts/core_skew.tcl,
# with BUILD_DIR and PLATFORM_DIR set. SKEW_LIMIT (ps) overrides the 80 ps limit.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set limit 80.0
if {[info exists ::env(SKEW_LIMIT)]} {
  set limit $::env(SKEW_LIMIT)
}
set def_file $build_dir/6_final.def
set spef_file $build_dir/6_final.spef
foreach needed [list $def_file $spef_file] {
  if {![file exists $needed]} {
    puts "core skew: FAIL, no $needed"
    exit 1
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $repo_dir/constraints/dpde_func.sdc

# Skew is the spread of the late arrivals at the clk flops; macros, clock
# gates and lockup latches are no sinks of the core tree.
set late_max {}
set late_min {}
set early_min {}
set count 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match {[SD][DF]F*} [get_property $cell ref_name]]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late_max eq {} || $late > [lindex $late_max 0]} {
    set late_max [list $late [get_full_name $pin]]
  }
  if {$late_min eq {} || $late < [lindex $late_min 0]} {
    set late_min [list $late [get_full_name $pin]]
  }
  if {$early_min eq {} || $early < [lindex $early_min 0]} {
    set early_min [list $early [get_full_name $pin]]
  }
  incr count
}
if {$count == 0} {
  puts "core skew: FAIL, no clk flops found"
  exit 1
}

set spread [expr {[lindex $late_max 0] - [lindex $late_min 0]}]
set bound [expr {[lindex $late_max 0] - [lindex $early_min 0]}]
set out [open $report_dir/6_core_skew.rpt w]
foreach channel [list stdout $out] {
  puts $channel [format "clk flops: %d at SS, mode func" $count]
  puts $channel [format "latest   %7.1f ps  %s" {*}$late_max]
  puts $channel [format "earliest %7.1f ps  %s (late)" {*}$late_min]
  puts $channel [format "earliest %7.1f ps  %s (early, derated)" {*}$early_min]
  puts $channel [format "skew %.1f ps (limit %.1f); latest late to earliest early, derated and without common path credit, %.1f ps" $spread $limit $bound]
}
close $out
if {$spread > $limit} {
  puts [format "core skew: FAIL, %.1f ps over %.1f ps" $spread $limit]
  exit 1
}
puts "core skew: pass"
