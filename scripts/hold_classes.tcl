# Hold buffers of the final layout by the class of path they serve. Run with
# BUILD_DIR and PLATFORM_DIR set; writes reports/6_hold_classes.txt.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set def_file $build_dir/6_final.def
set spef_file $build_dir/6_final.spef
foreach needed [list $def_file $spef_file] {
  if {![file exists $needed]} {
    puts "hold classes: FAIL, no $needed"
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
read_sdc $sdc_file

# Hold repair names its buffers hold<N>, as scripts/hold_share.py counts them.
set buffers {}
foreach cell [get_cells hold*] {
  if {[regexp {^hold\d+$} [get_full_name $cell]]} {
    lappend buffers $cell
  }
}
if {[llength $buffers] == 0} {
  puts "hold classes: FAIL, no hold buffers in $def_file"
  exit 1
}

# A buffer is classed by the worst hold path through it in the flow
# constraints, which hold repair worked on. The worst path to every endpoint
# is found at once, and a buffer that lies on none of them gets its own search.
set macro_masters_pattern "^([join $macro_masters |])\$"
set classes {scan macro dfe crossing other untimed}
set labels [dict create scan "scan shift paths" macro "macro inputs" dfe "DFE inputs (dfe_*)" \
  crossing "clock-domain crossings" other "other" untimed "no timed hold path"]
foreach class $classes {
  dict set count $class 0
  dict set area $class 0.0
}

proc path_class {path} {
  global macro_masters_pattern
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set end_name [get_full_name $end]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set end_master {}
  if {![get_property $end is_port]} {
    set end_master [get_property [get_cells -of_objects $end] ref_name]
  }
  if {[string match */SI $end_name] || [string match scan_lockup_* $end_name] || [string match scan_out* $end_name]} {
    return scan
  }
  if {[regexp $macro_masters_pattern $end_master]} {
    return macro
  }
  if {[get_property $start is_port] && [string match dfe_* [get_full_name $start]]} {
    return dfe
  }
  if {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
    return crossing
  }
  return other
}

set is_buffer [dict create]
foreach cell $buffers {
  dict set is_buffer [get_full_name $cell] 1
}
set served [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set slack [get_property $path slack]
  set class {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $is_buffer $cell_name]} {
      continue
    }
    if {$class eq {}} {
      set class [path_class $path]
    }
    if {![dict exists $served $cell_name] || $slack < [lindex [dict get $served $cell_name] 0]} {
      dict set served $cell_name [list $slack $class]
    }
  }
}

foreach cell $buffers {
  set name [get_full_name $cell]
  if {[dict exists $served $name]} {
    set class [lindex [dict get $served $name] 1]
  } else {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set worst {}
    foreach path [find_timing_paths -through $output -path_delay min -group_path_count 1] {
      if {$worst eq {} || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    set class [expr {$worst eq {} ? "untimed" : [path_class $worst]}]
  }
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + [get_property [get_lib_cells -of_objects $cell] area]}]
}
puts "hold classes: [dict size $served] buffers found on the worst path of an endpoint"

set out [open $report_dir/6_hold_classes.txt w]
foreach channel [list stdout $out] {
  puts $channel [format "hold buffers of %s: %d" [file tail $def_file] [llength $buffers]]
  foreach class $classes {
    puts $channel [format "  %-28s %5d  %7.1f um2" [dict get $labels $class] [dict get $count $class] [dict get $area $class]]
  }
}
close $out
