# Worst setup slack of the final layout at SS by path class, one line each,
# with BUILD_DIR, PLATFORM_DIR and CLASSES_OUT set. DPDE_CLK_PERIOD sets the
# core clock, TIMING_MODE the mode (func by default) and TIMING_SPEF other
# parasitics than the layout's own.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set mode func
if {[info exists ::env(TIMING_MODE)]} {
  set mode $::env(TIMING_MODE)
}
set def_file $build_dir/6_final.def
set spef_file $build_dir/6_final.spef
if {[info exists ::env(TIMING_SPEF)]} {
  set spef_file $::env(TIMING_SPEF)
}
set sdc $repo_dir/constraints/dpde_$mode.sdc
foreach needed [list $def_file $spef_file $sdc] {
  if {![file exists $needed]} {
    puts "period classes: FAIL, no $needed"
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

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when read, so the parasitics come first.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# registers by clock, macros apart
set macros {}
foreach master $macro_masters {
  set macros [concat $macros [get_cells -filter "ref_name == $master" *]]
}
proc registers_of {clock} {
  set found {}
  foreach cell [all_registers -cells -clock $clock] {
    if {![get_property $cell is_macro]} {
      lappend found $cell
    }
  }
  return $found
}
set core_registers [registers_of clk]
set reg_registers [registers_of reg_clk]
set tap_registers [registers_of tck]

# classes: name, then the -from and -to lists (empty for any)
set classes [list \
  all [list {} {}] \
  internal [list $core_registers $core_registers] \
  register_to_macro [list $core_registers $macros] \
  macro_to_register [list $macros $core_registers] \
  macro_to_macro [list $macros $macros] \
  dfe_coef_ready [list [get_ports dfe_coef_ready] {}] \
  dfe_cap_inputs [list [get_ports {dfe_cap_valid dfe_cap_data[*]}] {}] \
  dfe_coef_outputs [list {} [get_ports {dfe_coef_valid dfe_coef_first dfe_coef_last dfe_coef_data[*]}]] \
  rst_n [list [get_ports rst_n] {}] \
  reg_inputs [list [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] reg_rst_n}] {}] \
  reg_outputs [list {} [get_ports {reg_ack reg_rdata[*] reg_irq}]] \
  reg_internal [list $reg_registers $reg_registers] \
  reg_to_core [list $reg_registers $core_registers] \
  core_to_reg [list $core_registers $reg_registers] \
  tap_to_core [list $tap_registers $core_registers] \
  core_to_tap [list $core_registers $tap_registers] \
  scan_inputs [list [get_ports {scan_en scan_in[*]}] {}] \
  scan_outputs [list {} [get_ports scan_out[*]]] \
  tap_ports [list [get_ports {tms tdi trst_n}] {}] \
  tap_output [list {} [get_ports tdo]] \
]

set period [get_property [get_clocks clk] period]
set out [open $::env(CLASSES_OUT) w]
puts $out "# $def_file, $spef_file, $mode, SS, clk $period ps"
puts $out "# class slack start end start_clock end_clock"
set report $::env(CLASSES_OUT).paths
file delete $report
foreach {class ends} $classes {
  lassign $ends from to
  set limits {}
  if {[llength $from]} {
    lappend limits -from $from
  }
  if {[llength $to]} {
    lappend limits -to $to
  }
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$limits]
  set worst {}
  foreach path $paths {
    if {$worst eq {} || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq {}} {
    puts $out [format "%s\tnone" $class]
    continue
  }
  set start_clock [get_property $worst startpoint_clock]
  set end_clock [get_property $worst endpoint_clock]
  puts $out [format "%s\t%.2f\t%s\t%s\t%s\t%s" $class [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
    [expr {$start_clock eq {} ? "-" : [get_name $start_clock]}] [expr {$end_clock eq {} ? "-" : [get_name $end_clock]}]]
  flush $out
  set channel [open $report a]
  puts $channel "== $class"
  close $channel
  report_checks -path_delay max -group_path_count 1 -digits 1 {*}$limits >> $report
}
close $out
puts "period classes: written to $::env(CLASSES_OUT)"
