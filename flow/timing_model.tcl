# dpde timing model of the final layout for one mode at one corner
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/checks.tcl

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# One corner a session: with both loaded, the FF model takes the SS clock
# to output. The hand-off SDC has no set_driving_cell, which would
# otherwise add the driver's delay to every arc of the clock port.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [dict get [dict create ss $slow_libs ff $fast_libs] $corner] {
  read_liberty $lib
}
read_db $build_dir/6_final.odb
read_constraints $handoff_dir/dpde_${mode}_$corner.sdc
read_spef $build_dir/6_final.spef

write_timing_model -library_name dpde_${mode}_$corner -cell_name dpde $handoff_dir/dpde_${mode}_$corner.lib
