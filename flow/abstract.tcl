# dpde abstract of the final layout for the chip: outline, pins and blockages
source [file join [file dirname [file normalize [info script]]] settings.tcl]

set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/6_final.odb
write_abstract_lef $handoff_dir/dpde_shapes.lef

# Every layer below the mesh is blocked over the whole die, so that the
# chip routes nothing over the block there and every later layout of the
# block drops into the same abstract; the mesh layers keep their shapes.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_rect [format "     RECT  %g %g %g %g ;" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set stream [open $handoff_dir/dpde_shapes.lef]
set lines [split [read $stream] "\n"]
close $stream
set out [open $handoff_dir/dpde.lef w]
set in_obs 0
set whole 0
foreach line $lines {
  if {[regexp {^  OBS} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^  END} $line]} {
    set in_obs 0
    set whole 0
  } elseif {$in_obs && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    set whole [expr {$layer ni [dict keys $mesh_layer_resistance]}]
    puts $out $line
    if {$whole} {
      puts $out $die_rect
    }
    continue
  } elseif {$in_obs && $whole} {
    continue
  }
  puts $out $line
}
close $out
file delete $handoff_dir/dpde_shapes.lef
