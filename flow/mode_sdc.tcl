# dpde mode constraints as the timer resolves them on the final layout
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/checks.tcl

set mode $::env(VIEW_MODE)
set view_dir $build_dir/views
file mkdir $view_dir/constraints_$mode

# The chip drives the ports, so the constraints are read without their
# set_driving_cell lines. A driver on the clock port would otherwise delay
# every clock arrival and every arc of the timing models.
foreach source_file [glob $repo_dir/constraints/*.sdc] {
  set handle [open $source_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set handle [open $view_dir/constraints_$mode/[file tail $source_file] w]
  puts -nonewline $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
  close $handle
}

# final layout at SS and FF
define_corners ss ff
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty -corner ss $lib
}
foreach lib $fast_libs {
  read_liberty -corner ff $lib
}
read_db $build_dir/6_final.odb
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_final.spef
}

# The port budgets take their reference register when the constraints are
# read, so the parasitics must already be in place.
set ::clock_tree_built 1
read_constraints $view_dir/constraints_$mode/dpde_$mode.sdc

set timer_sdc $view_dir/dpde_$mode.timer.sdc
write_sdc -digits 4 $timer_sdc

# The port budgets count from a register's clock pin. Its clock arrival
# at each corner, early and late, lets the budgets be written as numbers.
set handle [open $timer_sdc]
set reference_pins [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} [read $handle]]]
close $handle

set out [open $view_dir/dpde_$mode.arrivals w]
puts $out "# pin clock corner early late (ps)"
foreach reference $reference_pins {
  regexp {\{([^\}]+)\}} $reference -> pin_name
  foreach corner {ss ff} {
    tee -variable report [list report_arrival -scene $corner -digits 4 [get_pins $pin_name]]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $report -> clock early late]} {
      flow_fail "no rising clock arrival at $pin_name in $corner:\n$report"
    }
    puts $out "$pin_name $clock $corner $early $late"
  }
}
close $out
