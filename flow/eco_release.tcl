# dpde after a functional ECO's hold repair: the release's cells, locked
# through the ECO's placement steps, are set back to placed
source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/5_eco.odb
set block [ord::get_db_block]

set handle [open $build_dir/eco_locked.txt]
set names [split [string trim [read $handle]] "\n"]
close $handle
set released 0
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: locked cell $name is gone"
  }
  $inst setPlacementStatus PLACED
  incr released
}
puts "eco: $released release cells placed again"
write_db $build_dir/5_eco.odb
