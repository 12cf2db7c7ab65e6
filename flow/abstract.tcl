# dpde abstract of the final layout for the chip: outline, pins and blockages
source [file join [file dirname [file normalize [info script]]] settings.tcl]

set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/6_final.odb
write_abstract_lef $handoff_dir/dpde.lef
