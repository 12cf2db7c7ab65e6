# Scan enable insertion delay and settling time on the final layout, in the
# shift constraints at one corner. Run with BUILD_DIR, PLATFORM_DIR and
# TIMING_CORNER (ss or ff) set.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set corner $::env(TIMING_CORNER)
set libs [dict get [dict create ss $slow_libs ff $fast_libs] $corner]
set sdc $repo_dir/constraints/dpde_shift.sdc
foreach needed [list $build_dir/6_final.def $build_dir/6_final.spef $sdc] {
  if {![file exists $needed]} {
    puts "scan enable: FAIL, no $needed"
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
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $sdc

# tree loads
set port [get_ports $scan_enable_port]
set loads {}
foreach pin [get_pins -hierarchical */SE] {
  if {[regexp {^(SDF|ICG)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend loads $pin
  }
}
foreach pin [get_pins scan_out_gate_*/B] {
  lappend loads $pin
}
if {[llength $loads] == 0} {
  puts "scan enable: FAIL, no SE pins or scan output gates found"
  exit 1
}

# The tree's delay counts from the port's own arrival, the first point of
# any path from it.
proc port_arrival {port delay} {
  set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }
  return [get_property [lindex [get_property [lindex $paths 0] points] 0] arrival]
}
set port_late [port_arrival $port max]
set port_early [port_arrival $port min]
if {$port_late eq {} || $port_early eq {}} {
  puts "scan enable: FAIL, no path from $scan_enable_port; is it held by case analysis?"
  exit 1
}

# insertion delay from the port, to the SE pins and to the output gates
set range [dict create SE {} AND {}]
set counts [dict create SDF 0 ICG 0 AND 0]
foreach pin $loads {
  set late {}
  set early {}
  foreach edge {rise fall} {
    # an edge that never arrives reads as an infinite arrival
    set value [get_property $pin arrival_max_$edge]
    if {[string is double -strict $value] && abs($value) < 1e9 && ($late eq {} || $value > $late)} {
      set late $value
    }
    set value [get_property $pin arrival_min_$edge]
    if {[string is double -strict $value] && abs($value) < 1e9 && ($early eq {} || $value < $early)} {
      set early $value
    }
  }
  if {$late eq {} || $early eq {}} {
    puts "scan enable: FAIL, no arrival at [get_full_name $pin]"
    exit 1
  }
  set kind [string range [get_property [get_cells -of_objects $pin] ref_name] 0 2]
  dict incr counts $kind
  set group [expr {$kind eq "AND" ? "AND" : "SE"}]
  lassign [dict get $range $group] latest earliest
  set late [expr {$late - $port_late}]
  set early [expr {$early - $port_early}]
  if {$latest eq {} || $late > [lindex $latest 0]} {
    set latest [list $late [get_full_name $pin]]
  }
  if {$earliest eq {} || $early < [lindex $earliest 0]} {
    set earliest [list $early [get_full_name $pin]]
  }
  dict set range $group [list $latest $earliest]
}

# Settling: scan_en may change up to the 5 ns budget after a shift edge, and
# the setup checks at its loads then leave this much of the 10 ns period
# unused. The gap between the last shift edge and a capture launch edge must
# be at least the period less that slack.
set enable_pins {}
foreach pin $loads {
  if {![string match scan_out_gate_* [get_full_name $pin]]} {
    lappend enable_pins $pin
  }
}
set worst {}
foreach path [find_timing_paths -from $port -to $enable_pins -path_delay max -group_path_count 1] {
  set slack [get_property $path slack]
  if {$worst eq {} || $slack < [lindex $worst 0]} {
    set worst [list $slack [get_full_name [get_property $path endpoint]]]
  }
}
set hold_slack {}
foreach path [find_timing_paths -from $port -to $enable_pins -path_delay min -group_path_count 1] {
  set slack [get_property $path slack]
  if {$hold_slack eq {} || $slack < $hold_slack} {
    set hold_slack $slack
  }
}
if {$worst eq {} || $hold_slack eq {}} {
  puts "scan enable: FAIL, no timed path from $scan_enable_port to an SE pin"
  exit 1
}
lassign $worst worst_slack worst_end
set gap [expr {[get_property [get_clocks clk] period] - $worst_slack}]

set out [open $report_dir/6_scan_enable_$corner.rpt w]
foreach channel [list stdout $out] {
  puts $channel [format "scan enable at %s, shift: %d SE pins of scan flops, %d of clock gates, %d scan output gates" \
    [string toupper $corner] [dict get $counts SDF] [dict get $counts ICG] [dict get $counts AND]]
  foreach group {SE AND} label {"SE pins" "output gates"} {
    lassign [dict get $range $group] latest earliest
    puts $channel [format "insertion to %s: latest %.1f ps at %s (late), earliest %.1f ps at %s (early)" \
      $label {*}$latest {*}$earliest]
  }
  puts $channel [format "setup slack %.1f ps at %s, hold slack %.1f ps" $worst_slack $worst_end $hold_slack]
  puts $channel [format "last shift edge to capture launch edge: at least %.1f ps" $gap]
}
close $out
if {$worst_slack < 0 || $hold_slack < 0} {
  puts "scan enable: FAIL, negative slack"
  exit 1
}
puts "scan enable: pass"
