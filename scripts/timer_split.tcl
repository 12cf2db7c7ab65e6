# Worst setup paths of a final layout at SS, on the flow's and on sign-off's
# parasitics and libraries, with BUILD_DIR, SIGNOFF_DIR (its sign-off
# folder) and SPLIT_OUT set. TIMING_MODE sets the mode (func by default).
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set signoff_dir $::env(SIGNOFF_DIR)
set out_dir $::env(SPLIT_OUT)
set def_file $build_dir/6_final.def
set layout_spef $build_dir/6_final.spef
set signoff_spef $signoff_dir/parasitics/SS.spef
set signoff_paths $signoff_dir/timing/func/SS/setup.rpt
set mode func
if {[info exists ::env(TIMING_MODE)]} {
  set mode $::env(TIMING_MODE)
}
set sdc $repo_dir/constraints/dpde_$mode.sdc

foreach needed [concat [list $def_file $layout_spef $signoff_spef $signoff_paths $sdc] $slow_libs] {
  if {![file exists $needed]} {
    puts "timer split: FAIL, no $needed"
    exit 1
  }
}

# Sign-off reads its own copy of a library where it keeps one. It also reads
# the RVT libraries, which are left out here because the layout has no RVT
# cell and every corner must hold the same cells.
set signoff_libs {}
foreach lib $slow_libs {
  set copy $signoff_dir/liberty[file normalize $lib]
  if {[file exists $copy]} {
    lappend signoff_libs $copy
    puts "timer split: sign-off's copy of [file tail $lib]"
  } else {
    lappend signoff_libs $lib
  }
}
if {$signoff_libs eq $slow_libs} {
  puts "timer split: FAIL, no library copy under $signoff_dir/liberty"
  exit 1
}
file mkdir $out_dir

# corners: flow (the flow's libraries and extraction), wires (sign-off's
# extraction) and signoff (sign-off's libraries and extraction)
define_corners flow wires signoff
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty -corner flow $lib
  read_liberty -corner wires $lib
}
foreach lib $signoff_libs {
  read_liberty -corner signoff $lib
}
read_def $def_file
read_spef -corner flow $layout_spef
read_spef -corner wires $signoff_spef
read_spef -corner signoff $signoff_spef
set ::clock_tree_built 1
read_sdc $sdc
set_cmd_units -time ps -capacitance fF

# The register or port at the end of a path, and back
proc owner {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell]} {
    return [get_full_name $cell]
  }
  return [get_full_name $pin]
}
proc found {name} {
  set cell [get_cells -quiet $name]
  if {[llength $cell]} {
    return $cell
  }
  return [get_ports $name]
}

# Start and end of each path of one group in a report_checks file
proc report_pairs {file group} {
  set pairs {}
  set channel [open $file]
  set start {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^Startpoint: (\S+)} $line -> name]} {
      set start $name
    } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
      set end $name
    } elseif {[regexp {^Path Group: (\S+)$} $line -> name] && $name eq $group && $start ne {}} {
      if {[list $start $end] ni $pairs} {
        lappend pairs [list $start $end]
      }
      set start {}
    }
  }
  close $channel
  return $pairs
}

# paths: sign-off's five worst of the core clock in the functional mode,
# those of SPLIT_PATHS (an earlier run's report, so that two timers take the
# same paths), and each corner's own five worst
set pairs [report_pairs $signoff_paths clk]
if {[llength $pairs] == 0} {
  puts "timer split: FAIL, no path of clk in $signoff_paths"
  exit 1
}
if {[info exists ::env(SPLIT_PATHS)]} {
  if {![file exists $::env(SPLIT_PATHS)]} {
    puts "timer split: FAIL, no $::env(SPLIT_PATHS)"
    exit 1
  }
  foreach pair [report_pairs $::env(SPLIT_PATHS) clk] {
    if {$pair ni $pairs} {
      lappend pairs $pair
    }
  }
}
foreach corner {flow wires signoff} {
  foreach path [find_timing_paths -path_delay max -scenes $corner -path_group clk -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    set pair [list [owner [get_property $path startpoint]] [owner [get_property $path endpoint]]]
    if {$pair ni $pairs} {
      lappend pairs $pair
    }
  }
}

# endpoints within 150 ps, then each path stage by stage
foreach corner {flow wires signoff} {
  set table [open $out_dir/endpoints_$corner.tsv w]
  foreach path [find_timing_paths -path_delay max -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 150] {
    puts $table [format "%s\t%.3f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  close $table

  set report $out_dir/paths_$corner.rpt
  file delete $report
  foreach pair $pairs {
    lassign $pair start end
    report_checks -path_delay max -scenes $corner -from [found $start] -to [found $end] \
      -format full_clock_expanded -fields {input_pins slew capacitance fanout} -digits 2 >> $report
  }
  puts "timer split: $corner written to $out_dir"
}
