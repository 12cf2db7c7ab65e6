# Layout picture for the README: openroad -exit -no_init flow/picture.tcl
# (QT_QPA_PLATFORM=offscreen). PICTURE_DEF and PICTURE_PNG override the
# placed DEF and doc/layout.png.
source [file join [file dirname [file normalize [info script]]] settings.tcl]

set def_file $build_dir/3_place.def
if {[info exists ::env(PICTURE_DEF)]} {
  set def_file $::env(PICTURE_DEF)
}
set png_file $repo_dir/doc/layout.png
if {[info exists ::env(PICTURE_PNG)]} {
  set png_file $::env(PICTURE_PNG)
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# Cell pins and rails would hide the cells at this scale.
set hidden {}
foreach layer {M1 M2 V1} {
  lappend hidden -display_option [list Layers/$layer false]
}

save_image -width $picture_width {*}$hidden \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Misc/Instances/Names} false} \
  [file normalize $png_file]
