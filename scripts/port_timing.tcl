# Worst setup and hold slack through every port, flat or through a timing
# model, for scripts/check_liberty.py, which sets the PORT_ variables
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

if {[info exists ::env(PORT_MODEL)]} {
  read_liberty $::env(PORT_MODEL)
  set top dpde_wrapper
} else {
  foreach lib [dict get [dict create ss $slow_libs ff $fast_libs] $::env(PORT_CORNER)] {
    read_liberty $lib
  }
  set top dpde
}
read_verilog $::env(PORT_NETLIST)
link_design $top
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
if {[info exists ::env(PORT_SPEF)]} {
  read_spef $::env(PORT_SPEF)
}

# clock ports carry no data path of their own
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set out [open $::env(PORT_OUT) w]
puts $out "# port direction setup_slack hold_slack (ps)"
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  puts $out [format "%s %s %s %s" $name [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
close $out
