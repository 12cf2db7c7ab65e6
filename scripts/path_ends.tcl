# Setup path ends of one layout at SS, one line each
# (slack, startpoint, endpoint, logic depth), for scripts/path_classes.py.
# Run in the layout tool with BUILD_DIR, PLATFORM_DIR, PATH_STAGE (a DEF
# under BUILD_DIR, with its SPEF beside it or, without one, placement
# estimates) and PATH_OUT set. A routed stage is timed in the functional
# mode; DPDE_CLK_PERIOD sets the core clock.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set stage $::env(PATH_STAGE)
set def_file $build_dir/$stage.def
set spef_file $build_dir/$stage.spef
if {![file exists $def_file]} {
  puts "path ends: FAIL, no $def_file"
  exit 1
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $def_file

# A placed stage has no clock tree yet, so it is timed as the placement
# stage times it, with ideal clocks and the flow's constraints.
if {[file exists $spef_file]} {
  read_spef $spef_file
  set ::clock_tree_built 1
  read_sdc $repo_dir/constraints/dpde_func.sdc
  set_propagated_clock [all_clocks]
  set parasitics "extracted, propagated clocks"
} else {
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimates, ideal clocks"
}

# Every endpoint within 60 ps of failing, so that a class just met shows too.
set out [open $::env(PATH_OUT) w]
puts $out "# $def_file, $parasitics, clk [get_property [get_clocks clk] period] ps"
foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 60] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set depth [llength [get_property $path points]]
  puts $out [format "%.1f\t%s\t%s\t%d" [get_property $path slack] $start $end $depth]
}
close $out
puts "path ends: written to $::env(PATH_OUT)"
