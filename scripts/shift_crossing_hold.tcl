# Worst hold in scan shift at FF between clk and reg_clk flops, both ways
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set sdc $repo_dir/constraints/dpde_shift.sdc
foreach needed [list $build_dir/6_final.def $build_dir/6_final.spef $sdc] {
  if {![file exists $needed]} {
    puts "shift crossing hold: FAIL, no $needed"
    exit 1
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $fast_libs {
  read_liberty $lib
}
read_def $build_dir/6_final.def
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $sdc

# The lockup latches are left out, so that only the direct flop to flop
# paths between the two trees count.
foreach {launch capture} {reg_clk clk clk reg_clk} {
  set from [all_registers -edge_triggered -clock $launch -clock_pins]
  set to [all_registers -edge_triggered -clock $capture -data_pins]
  set path [find_timing_paths -path_delay min -from $from -to $to]
  if {$path eq ""} {
    puts "shift crossing hold: FAIL, no timed path from $launch to $capture flops"
    exit 1
  }
  puts [format "shift crossing hold at FF: %s to %s flops %.1f ps, %s to %s" $launch $capture \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay min -from $from -to $to -digits 1
}
